// AHB-Lite slave with the global registers, register bus master and fail log reads.
module top_ahb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         ready_block,
  input  logic         hsel,
  input  logic [15:0]  haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   htrans,         // NONSEQ and SEQ are served alike
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic [3:0]   reg_sel,
  output logic         reg_write,
  output logic [7:0]   reg_addr,
  output logic [31:0]  reg_wdata,
  input  logic [3:0]   reg_ready,
  input  logic [3:0]   reg_error,
  input  logic [127:0] reg_rdata,
  output logic         log_enable,
  output logic [3:0]   log_select,
  output logic         log_request,
  output logic         log_clear,
  output logic [10:0]  log_address,
  input  logic         log_acknowledge,
  input  logic         log_error,
  input  logic [31:0]  log_rdata,
  input  logic [9:0]   log_count,
  input  logic [31:0]  log_lost,
  input  logic [31:0]  timestamp,
  input  logic         log_full,
  input  logic [3:0]   flag_lock,
  input  logic [3:0]   flag_pass,
  input  logic [3:0]   flag_fail
);

  localparam logic [31:0] BLOCK_ID = 32'h4843_4452;

  typedef enum logic [2:0] {
    IDLE,
    ERROR,
    GLOBAL_READ,
    CHANNEL_WAIT,
    CHANNEL_READ,
    LOG_WAIT,
    LOG_READ
  } state_t;

  state_t      state;
  logic        hreadyout_q;
  logic [13:0] access_word;      // haddr[15:2] of the access in its data phase
  logic        access_write;
  logic        write_pending;    // zero-wait write, data due at the next edge
  logic [31:0] scratch;
  logic        bus_busy;
  logic [1:0]  bus_channel;

  // Gated by the port register of hresetn and by the reset copy, so that no
  // transfer completes from the edge after the one that samples hresetn low
  // until the slave has been reset, and by the div_rst_n forcing register while
  // hclk is stopped.
  assign hreadyout = hreadyout_q & rst_n & port_rst_n & ~ready_block;

  // ADDRESS DECODE
  logic       transfer;
  logic       size_error;
  logic       is_global;
  logic       is_channel;
  logic       is_log;
  logic       global_mapped;
  logic       global_writable;
  logic       channel_mapped;
  logic       channel_writable;
  logic       access_error;
  logic [7:0] channel_register;

  assign transfer = hsel & htrans[1] & hready & hreadyout_q;

  assign size_error = (hsize != 3'd2) | (haddr[1:0] != 2'd0);
  assign is_global  = (haddr[15:5] == 11'd0);
  assign is_channel = (haddr[15:12] == 4'h1);
  assign is_log     = (haddr[15:13] == 3'b100);

  assign channel_register = haddr[9:2];

  assign global_mapped   = (haddr[4:2] != 3'd7);
  assign global_writable = (haddr[4:2] == 3'd2) | (haddr[4:2] == 3'd6);

  assign channel_mapped = (channel_register <= 8'h11);

  always_comb begin
    case (channel_register)
      8'h00, 8'h03, 8'h04, 8'h05, 8'h06, 8'h0C, 8'h0E: channel_writable = 1'b1;
      default:                                         channel_writable = 1'b0;
    endcase
  end

  always_comb begin
    if (size_error) begin
      access_error = 1'b1;
    end else if (is_global) begin
      access_error = ~global_mapped | (hwrite & ~global_writable);
    end else if (is_channel) begin
      access_error = ~channel_mapped | (hwrite & ~channel_writable);
    end else if (is_log) begin
      access_error = hwrite;
    end else begin
      access_error = 1'b1;
    end
  end

  // RESOURCE STATE
  // A resource counts as busy also in the cycle in which a pending write takes it.
  logic pending_channel_write;
  logic pending_log_control;
  logic bus_free;
  logic log_free;
  logic bus_response;

  assign pending_channel_write = write_pending & (access_word[13:10] == 4'h1);
  assign pending_log_control   = write_pending & (access_word[13:3] == 11'd0) & (access_word[2:0] == 3'd2);

  assign bus_free     = ~bus_busy & ~pending_channel_write;
  assign log_free     = ~log_request & ~log_acknowledge & ~pending_log_control;
  assign bus_response = bus_busy & reg_ready[bus_channel];

  // GLOBAL READ DATA
  logic [31:0] global_rdata;

  always_comb begin
    case (access_word[2:0])
      3'd0:    global_rdata = BLOCK_ID;
      3'd1:    global_rdata = {15'd0, log_full, 4'd0, flag_fail, flag_pass, flag_lock};
      3'd2:    global_rdata = {24'd0, log_select, 3'd0, log_enable};
      3'd3:    global_rdata = {22'd0, log_count};
      3'd4:    global_rdata = log_lost;
      3'd5:    global_rdata = timestamp;
      default: global_rdata = scratch;
    endcase
  end

  // SLAVE STATE MACHINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      hreadyout_q   <= 1'b0;
      hresp         <= 1'b0;
      hrdata        <= 32'd0;
      access_write  <= 1'b0;
      write_pending <= 1'b0;
      scratch       <= 32'd0;
      log_enable    <= 1'b1;
      log_select    <= 4'hf;
      log_request   <= 1'b0;
      log_clear     <= 1'b0;
      reg_sel       <= 4'd0;
      bus_busy      <= 1'b0;
      bus_channel   <= 2'd0;
    end else begin
      reg_sel       <= 4'd0;
      write_pending <= 1'b0;

      // posted channel writes and log clears finish here
      if (bus_response) begin
        bus_busy <= 1'b0;
      end
      if (log_request && log_acknowledge) begin
        log_request <= 1'b0;
      end

      // data phase of a zero-wait write
      if (write_pending) begin
        if (pending_channel_write) begin
          reg_sel[access_word[9:8]] <= 1'b1;
          reg_write                 <= 1'b1;
          reg_addr                  <= access_word[7:0];
          reg_wdata                 <= hwdata;
          bus_busy                  <= 1'b1;
          bus_channel               <= access_word[9:8];
        end else if (pending_log_control) begin
          log_enable  <= hwdata[0];
          if (|hwdata[7:4]) begin
            log_select <= hwdata[7:4];
          end
          log_request <= hwdata[1];
          log_clear   <= 1'b1;
        end else begin
          scratch <= hwdata;
        end
      end

      case (state)
        IDLE: begin
          hreadyout_q <= 1'b1;
          hresp       <= 1'b0;
          if (transfer) begin
            access_word  <= haddr[15:2];
            access_write <= hwrite;
            if (access_error) begin
              state       <= ERROR;
              hreadyout_q <= 1'b0;
              hresp       <= 1'b1;
            end else if (is_global && hwrite && haddr[4:2] == 3'd2) begin
              if (log_free) begin
                write_pending <= 1'b1;
              end else begin
                state       <= LOG_WAIT;
                hreadyout_q <= 1'b0;
              end
            end else if (is_global && hwrite) begin
              write_pending <= 1'b1;
            end else if (is_global) begin
              state       <= GLOBAL_READ;
              hreadyout_q <= 1'b0;
            end else if (is_channel && hwrite) begin
              if (bus_free) begin
                write_pending <= 1'b1;
              end else begin
                state       <= CHANNEL_WAIT;
                hreadyout_q <= 1'b0;
              end
            end else if (is_channel) begin
              hreadyout_q <= 1'b0;
              if (bus_free) begin
                state                 <= CHANNEL_READ;
                reg_sel[haddr[11:10]] <= 1'b1;
                reg_write             <= 1'b0;
                reg_addr              <= channel_register;
                bus_busy              <= 1'b1;
                bus_channel           <= haddr[11:10];
              end else begin
                state <= CHANNEL_WAIT;
              end
            end else begin
              hreadyout_q <= 1'b0;
              if (log_free) begin
                state       <= LOG_READ;
                log_request <= 1'b1;
                log_clear   <= 1'b0;
                log_address <= haddr[12:2];
              end else begin
                state <= LOG_WAIT;
              end
            end
          end
        end

        ERROR: begin
          state       <= IDLE;
          hreadyout_q <= 1'b1;
        end

        GLOBAL_READ: begin
          // wait for a posted log clear, so that the counts read after it are cleared
          if (!log_request && !log_acknowledge) begin
            state       <= IDLE;
            hreadyout_q <= 1'b1;
            hrdata      <= global_rdata;
          end
        end

        CHANNEL_WAIT: begin
          if (!bus_busy) begin
            reg_sel[access_word[9:8]] <= 1'b1;
            reg_write                 <= access_write;
            reg_addr                  <= access_word[7:0];
            reg_wdata                 <= hwdata;
            bus_busy                  <= 1'b1;
            bus_channel               <= access_word[9:8];
            if (access_write) begin
              state       <= IDLE;
              hreadyout_q <= 1'b1;
            end else begin
              state <= CHANNEL_READ;
            end
          end
        end

        CHANNEL_READ: begin
          if (bus_response) begin
            hrdata <= reg_rdata[32 * bus_channel +: 32];
            if (reg_error[bus_channel]) begin
              state <= ERROR;
              hresp <= 1'b1;
            end else begin
              state       <= IDLE;
              hreadyout_q <= 1'b1;
            end
          end
        end

        LOG_WAIT: begin
          if (!log_request && !log_acknowledge) begin
            if (access_write) begin
              state       <= IDLE;
              hreadyout_q <= 1'b1;
              log_enable  <= hwdata[0];
              if (|hwdata[7:4]) begin
                log_select <= hwdata[7:4];
              end
              log_request <= hwdata[1];
              log_clear   <= 1'b1;
            end else begin
              state       <= LOG_READ;
              log_request <= 1'b1;
              log_clear   <= 1'b0;
              log_address <= access_word[10:0];
            end
          end
        end

        LOG_READ: begin
          if (log_acknowledge) begin
            hrdata <= log_rdata;
            if (log_error) begin
              state <= ERROR;
              hresp <= 1'b1;
            end else begin
              state       <= IDLE;
              hreadyout_q <= 1'b1;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
