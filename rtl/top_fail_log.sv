// Fail log: timestamp, round-robin record writer, log memory and its AHB read port.
module top_fail_log (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   record_valid,
  input  logic [415:0] record_data,
  output logic [3:0]   record_take,
  input  logic         log_enable,
  input  logic         log_request,
  input  logic         log_clear,
  input  logic [10:0]  log_address,
  output logic         log_acknowledge,
  output logic         log_error,
  output logic [31:0]  log_rdata,
  output logic [9:0]   log_count,
  output logic [31:0]  log_lost,
  output logic [31:0]  timestamp,
  output logic         log_full
);

  // TIMESTAMP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timestamp <= 32'd0;
    end else begin
      timestamp <= timestamp + 32'd1;
    end
  end

  // REQUEST PORT
  // The request register follows log_request in reset as well, so that a request
  // made during lrst_n is answered with an error instead of being lost.
  logic       request_q;
  logic       read_sent;       // memory samples the read at the next edge
  logic       read_pending;    // memory output is valid after this cycle
  logic       port_taken;
  logic       read_start;
  logic       clear_start;
  logic [1:0] read_word;
  logic       read_in_range;

  always_ff @(posedge clk) begin
    request_q <= log_request;
  end

  assign port_taken  = request_q & ~read_sent & ~read_pending & ~log_acknowledge;
  assign read_start  = port_taken & ~log_clear;
  assign clear_start = port_taken & log_clear;

  // A request that drops before its answer is cancelled at any stage, so an
  // answer never reaches the request that follows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_sent     <= 1'b0;
      read_pending    <= 1'b0;
      log_acknowledge <= log_request;
      log_error       <= 1'b1;
    end else begin
      read_sent  <= read_start;
      read_pending <= read_sent & request_q;
      if (!request_q) begin
        log_acknowledge <= 1'b0;
      end else if (clear_start || (read_pending && request_q)) begin
        log_acknowledge <= 1'b1;
      end
      if (port_taken) begin
        log_error <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_word     <= log_address[1:0];
      read_in_range <= ({1'b0, log_address[10:2]} < log_count);
    end
  end

  // WRITER ARBITRATION
  // Round robin from the channel after the last one served. A request takes the
  // memory port, so no record leaves its queue in that cycle.
  logic [1:0] last_served;
  logic [1:0] grant_index;
  logic       grant_any;

  always_comb begin
    grant_index = 2'd0;
    grant_any   = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      if (!grant_any && record_valid[last_served + step[1:0]]) begin
        grant_index = last_served + step[1:0];
        grant_any   = 1'b1;
      end
    end
  end

  logic write_start;
  logic write_allowed;

  assign write_start   = grant_any & ~port_taken;
  assign write_allowed = log_enable & ~log_full;

  always_comb begin
    record_take = 4'd0;
    if (write_start) begin
      record_take[grant_index] = 1'b1;
    end
  end

  // MEMORY PORT REGISTERS
  logic         memory_enable;
  logic         memory_write;
  logic [8:0]   memory_address;
  logic [103:0] write_record;
  logic [1:0]   write_channel;
  logic [103:0] granted_record;

  assign granted_record = record_data[104 * grant_index +: 104];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write  <= 1'b0;
    end else begin
      memory_enable <= read_start | (write_start & write_allowed);
      memory_write  <= ~read_start;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      memory_address <= log_address[10:2];
    end else if (write_start) begin
      memory_address <= log_count[8:0];
    end
    if (write_start) begin
      write_record  <= granted_record;
      write_channel <= grant_index;
    end
  end

  // COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_served <= 2'd3;
      log_count   <= 10'd0;
      log_lost    <= 32'd0;
    end else begin
      if (write_start) begin
        last_served <= grant_index;
      end
      if (clear_start) begin
        log_count <= 10'd0;
        log_lost  <= 32'd0;
      end else if (write_start && write_allowed) begin
        log_count <= log_count + 10'd1;
      end else if (write_start && log_lost != 32'hffff_ffff) begin
        log_lost <= log_lost + 32'd1;
      end
    end
  end

  assign log_full = log_count[9];

  // LOG MEMORY
  // Record layout: word 0 index and channel, word 1 received and expected,
  // word 2 care, word 3 time stamp.
  logic [63:0] write_low;
  logic [63:0] write_high;
  logic [63:0] read_low;
  logic [63:0] read_high;
  logic [63:0] read_low_q;
  logic [63:0] read_high_q;

  assign write_low  = {write_record[55:24], 6'd0, write_channel, write_record[23:0]};
  assign write_high = {write_record[103:72], 16'd0, write_record[71:56]};

  sram_1p_512x64 u_log_low (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .addr       (memory_address),
    .write_data (write_low),
    .read_data  (read_low)
  );

  sram_1p_512x64 u_log_high (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .addr       (memory_address),
    .write_data (write_high),
    .read_data  (read_high)
  );

  // The macros hold their output until the next read, so the first registers
  // load on every cycle and need no enable in front of them.
  always_ff @(posedge clk) begin
    read_low_q  <= read_low;
    read_high_q <= read_high;
  end

  // READ ANSWER
  logic [31:0] read_selected;

  always_comb begin
    case (read_word)
      2'd0:    read_selected = read_low_q[31:0];
      2'd1:    read_selected = read_low_q[63:32];
      2'd2:    read_selected = read_high_q[31:0];
      default: read_selected = read_high_q[63:32];
    endcase
  end

  assign log_rdata = read_in_range ? read_selected : 32'd0;

endmodule
