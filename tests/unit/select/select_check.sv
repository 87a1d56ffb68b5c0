module select_check (
  input logic         clk,
  input logic         rst_n,
  input logic         hsel,
  input logic [15:0]  haddr,
  input logic [1:0]   htrans,
  input logic         hwrite,
  input logic [2:0]   hsize,
  input logic [31:0]  hwdata,
  input logic [3:0]   reg_ready,
  input logic [3:0]   reg_error,
  input logic [127:0] reg_rdata,
  input logic         log_acknowledge,
  input logic         log_error,
  input logic [31:0]  log_rdata,
  input logic [9:0]   log_count,
  input logic [31:0]  log_lost,
  input logic [31:0]  timestamp,
  input logic         log_full,
  input logic [3:0]   flag_lock,
  input logic [3:0]   flag_pass,
  input logic [3:0]   flag_fail
);

  // SLAVE
  // One slave on the bus, as in the top-level testbench, so hready is the
  // slave's own hreadyout. ready_block stays low because it is raised only
  // around div_rst_n, which is followed by the slave's reset.
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [3:0]  reg_sel;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        log_enable;
  logic [3:0]  log_select;
  logic        log_request;
  logic        log_clear;
  logic [10:0] log_address;

  assign hready = hreadyout;

  top_ahb dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .port_rst_n      (1'b1),
    .ready_block     (1'b0),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .reg_sel         (reg_sel),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ready       (reg_ready),
    .reg_error       (reg_error),
    .reg_rdata       (reg_rdata),
    .log_enable      (log_enable),
    .log_select      (log_select),
    .log_request     (log_request),
    .log_clear       (log_clear),
    .log_address     (log_address),
    .log_acknowledge (log_acknowledge),
    .log_error       (log_error),
    .log_rdata       (log_rdata),
    .log_count       (log_count),
    .log_lost        (log_lost),
    .timestamp       (timestamp),
    .log_full        (log_full),
    .flag_lock       (flag_lock),
    .flag_pass       (flag_pass),
    .flag_fail       (flag_fail)
  );

  // START IN RESET
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  always_comb begin
    if (!checking) begin
      assume (!rst_n);
    end
  end

  // ADDRESS PHASE
  logic       accepted;
  logic       control_address;
  logic [1:0] address_kind;

  assign accepted        = hsel & htrans[1] & hready;
  assign control_address = (haddr == 16'h0008) & (hsize == 3'd2);
  assign address_kind    = (haddr[15:12] == 4'h1) ? 2'd2 : (haddr[15:13] == 3'b100) ? 2'd3 : 2'd1;

  // REFERENCE MODEL
  // write_phase and read_phase mark the data phase of a LOG_CTRL write or
  // read, and waited that an earlier cycle of it was a wait state. A write
  // with wait states takes its value at the edge that ends the last wait
  // state, so its final cycle already shows the new value.
  logic [3:0]  select_model;
  logic        enable_model;
  logic        write_phase;
  logic        read_phase;
  logic        waited;
  logic [2:0]  wait_count;
  logic [31:0] hwdata_before;
  logic        after_write;      // first cycle after a write without wait states
  logic        request_written;
  logic        after_reset;      // no transfer taken since the reset
  logic        first_access;     // the data phase is the first after a reset
  logic [1:0]  phase_kind;       // none, global, channel or fail log access in its data phase
  logic [1:0]  kind_before;      // phase_kind when the access now in its data phase was taken

  logic [3:0] select_written;
  logic       took_value;
  logic [3:0] select_expected;
  logic       enable_expected;

  assign select_written  = (|hwdata[7:4]) ? hwdata[7:4] : select_model;
  assign took_value      = write_phase & waited & hready;
  assign select_expected = took_value ? select_written : select_model;
  assign enable_expected = took_value ? hwdata[0] : enable_model;

  always_ff @(posedge clk) begin
    hwdata_before <= hwdata;
    if (!rst_n) begin
      select_model <= 4'hf;
      enable_model <= 1'b1;
      write_phase  <= 1'b0;
      read_phase   <= 1'b0;
      waited       <= 1'b0;
      wait_count   <= 3'd0;
      after_write  <= 1'b0;
      after_reset  <= 1'b1;
      first_access <= 1'b0;
      phase_kind   <= 2'd0;
    end else begin
      after_write <= write_phase & hready & ~waited;
      if (write_phase && hready) begin
        select_model    <= select_written;
        enable_model    <= hwdata[0];
        request_written <= hwdata[1];
      end
      if (hready) begin
        write_phase  <= accepted & hwrite & control_address;
        read_phase   <= accepted & ~hwrite & control_address;
        waited       <= 1'b0;
        wait_count   <= 3'd0;
        first_access <= accepted & after_reset;
        phase_kind   <= accepted ? address_kind : 2'd0;
        kind_before  <= phase_kind;
        if (accepted) begin
          after_reset <= 1'b0;
        end
      end else begin
        waited <= 1'b1;
        if (wait_count != 3'd7) begin
          wait_count <= wait_count + 3'd1;
        end
      end
    end
  end

  // BUS MASTER
  // Write data stays valid through the wait states of its data phase.
  always_comb begin
    if (checking && write_phase && waited) begin
      assume (hwdata == hwdata_before);
    end
  end

  // CHECKS
  // A cycle with rst_n low forces hreadyout low, so the ports do not show
  // whether a waited write took its value at the edge before. Either value is
  // accepted in that cycle, and the reset replaces it at the next edge.
  logic reset_hides;

  assign reset_hides = write_phase & waited & ~rst_n;

  always_comb begin
    if (checking && reset_hides) begin
      select_in_reset: assert (log_select == select_model || log_select == select_written);
      enable_in_reset: assert (log_enable == enable_model || log_enable == hwdata[0]);
    end else if (checking) begin
      select_port: assert (log_select == select_expected);
      enable_port: assert (log_enable == enable_expected);
      if (read_phase && hready) begin
        read_data: assert (hrdata == {24'd0, select_model, 3'd0, enable_model});
        read_response: assert (!hresp);
      end
      if (write_phase && hready) begin
        write_response: assert (!hresp);
      end
      if (took_value) begin
        clear_waited: assert (log_clear && log_request == hwdata[1]);
      end
      if (after_write) begin
        clear_zero_wait: assert (log_clear && log_request == request_written);
      end
    end
  end

  // COVERAGE
  // Every value of bits 7:4 with every value of bits 1:0, with and without
  // wait states.
  for (genvar value = 0; value < 64; value++) begin : written
    always_comb begin
      if (checking && write_phase && hready && hwdata[7:4] == value % 16 && hwdata[1:0] == value / 16) begin
        cover (!waited);
        cover (waited);
      end
    end
  end

  always_comb begin
    if (checking) begin
      long_wait: cover (write_phase && hready && wait_count >= 3'd4 && hwdata[7:4] == 4'd0);
      kept_read: cover (read_phase && hready && select_model == 4'h2 && !enable_model);
      reset_read: cover (read_phase && hready && first_access);
      kept_after_reset: cover (write_phase && hready && first_access && hwdata[7:4] == 4'd0 && select_model == 4'hf);
      reset_in_wait: cover (reset_hides && hwdata[7:4] == 4'd0);
      behind_global: cover (write_phase && hready && kind_before == 2'd1 && hwdata[7:4] == 4'd0);
      behind_channel: cover (write_phase && hready && kind_before == 2'd2 && hwdata[7:4] == 4'd0);
      behind_log_read: cover (write_phase && hready && kind_before == 2'd3 && hwdata[7:4] == 4'd0);
    end
  end

endmodule
