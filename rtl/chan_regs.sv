// Channel register slice on hclk with its transfers to and from the lclk domain.
module chan_regs (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        lclk,
  input  logic        lrst_n,

  // register bus, pin-registered in both directions
  input  logic        reg_sel,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ready,
  output logic        reg_error,
  output logic [31:0] reg_rdata,

  // control and configuration in lclk
  output logic        run,
  output logic        start,
  output logic [7:0]  min_care,
  output logic [19:0] align_timeout,
  output logic [18:0] pattern_words,
  output logic [31:0] loop_cfg,
  output logic [7:0]  cap_post,

  // status and counters in lclk
  input  logic [11:0] status,
  input  logic [23:0] align_offset,
  input  logic [31:0] fail_bits,
  input  logic [31:0] fail_cycles,
  input  logic [31:0] compared_bits,
  input  logic [15:0] phase_status,
  input  logic [15:0] freq_status,
  input  logic [31:0] lost_records,
  input  logic [31:0] slips,
  input  logic        cap_stopped,
  input  logic [7:0]  cap_first,
  input  logic [7:0]  cap_next,

  // capture buffer read port in lclk
  output logic        cap_read_enable,
  output logic [7:0]  cap_read_address,
  input  logic [31:0] cap_read_data
);

  localparam logic [31:0] LOOP_CFG_RESET = 32'h002A_0022;

  localparam logic [7:0] ADDR_CTRL          = 8'h00;
  localparam logic [7:0] ADDR_STATUS        = 8'h01;
  localparam logic [7:0] ADDR_ALIGN_OFFSET  = 8'h02;
  localparam logic [7:0] ADDR_MIN_CARE      = 8'h03;
  localparam logic [7:0] ADDR_ALIGN_TIMEOUT = 8'h04;
  localparam logic [7:0] ADDR_PATTERN_WORDS = 8'h05;
  localparam logic [7:0] ADDR_LOOP_CFG      = 8'h06;
  localparam logic [7:0] ADDR_FAIL_BITS     = 8'h07;
  localparam logic [7:0] ADDR_FAIL_CYCLES   = 8'h08;
  localparam logic [7:0] ADDR_COMPARED_BITS = 8'h09;
  localparam logic [7:0] ADDR_PHASE         = 8'h0A;
  localparam logic [7:0] ADDR_FREQ          = 8'h0B;
  localparam logic [7:0] ADDR_CAP_POST      = 8'h0C;
  localparam logic [7:0] ADDR_CAP_STATUS    = 8'h0D;
  localparam logic [7:0] ADDR_CAP_ADDR      = 8'h0E;
  localparam logic [7:0] ADDR_CAP_DATA      = 8'h0F;
  localparam logic [7:0] ADDR_LOST_RECORDS  = 8'h10;
  localparam logic [7:0] ADDR_SLIPS         = 8'h11;

  // hclk registers
  logic        ctrl_enable;
  logic [7:0]  min_care_reg;
  logic [19:0] align_timeout_reg;
  logic [18:0] pattern_words_reg;
  logic [31:0] loop_cfg_reg;
  logic [7:0]  cap_post_reg;
  logic [7:0]  cap_addr_reg;
  logic        cap_pending;       // accepted, waiting for the last answer to clear
  logic        cap_request;       // four-phase request level seen by lclk

  // lclk answer
  logic        cap_ack;
  logic        cap_error;
  logic        cap_reading;

  logic        access_read;
  logic        access_write;
  logic        cap_read;
  logic        cap_answer;
  logic        address_mapped;
  logic        address_writable;
  logic [31:0] read_value;

  // DECODE
  always_comb begin
    address_mapped = reg_addr <= ADDR_SLIPS;
    address_writable = 1'b0;
    case (reg_addr)
      ADDR_CTRL,
      ADDR_MIN_CARE,
      ADDR_ALIGN_TIMEOUT,
      ADDR_PATTERN_WORDS,
      ADDR_LOOP_CFG,
      ADDR_CAP_POST,
      ADDR_CAP_ADDR: address_writable = 1'b1;
      default: address_writable = 1'b0;
    endcase
  end

  assign access_write = reg_sel & reg_write;
  assign access_read = reg_sel & ~reg_write;
  assign cap_read = access_read & (reg_addr == ADDR_CAP_DATA);
  assign cap_answer = cap_request & cap_ack;

  // WRITABLE REGISTERS
  always_ff @(posedge hclk)
    if (!hrst_n) begin
      ctrl_enable <= 1'b0;
      min_care_reg <= 8'd32;
      align_timeout_reg <= 20'h10000;
      pattern_words_reg <= '0;
      loop_cfg_reg <= LOOP_CFG_RESET;
      cap_post_reg <= 8'd128;
      cap_addr_reg <= '0;
    end else begin
      if (access_write) begin
        case (reg_addr)
          ADDR_CTRL:          ctrl_enable <= reg_wdata[0];
          ADDR_MIN_CARE:      min_care_reg <= reg_wdata[7:0];
          ADDR_ALIGN_TIMEOUT: align_timeout_reg <= reg_wdata[19:0];
          ADDR_PATTERN_WORDS: pattern_words_reg <= reg_wdata[18:0];
          ADDR_LOOP_CFG:      loop_cfg_reg <= reg_wdata;
          ADDR_CAP_POST:      cap_post_reg <= reg_wdata[7:0];
          ADDR_CAP_ADDR:      cap_addr_reg <= reg_wdata[7:0];
          default: ;
        endcase
      end
      if (cap_answer && !cap_error)
        cap_addr_reg <= cap_addr_reg + 8'd1;
    end

  // READ MULTIPLEXER
  // Status and counters are lclk registers sampled directly: every hclk edge
  // is an lclk edge, so the snapshot is coherent and the path is one lclk cycle.
  always_comb begin
    case (reg_addr)
      ADDR_CTRL:          read_value = {31'd0, ctrl_enable};
      ADDR_STATUS:        read_value = {20'd0, status};
      ADDR_ALIGN_OFFSET:  read_value = {8'd0, align_offset};
      ADDR_MIN_CARE:      read_value = {24'd0, min_care_reg};
      ADDR_ALIGN_TIMEOUT: read_value = {12'd0, align_timeout_reg};
      ADDR_PATTERN_WORDS: read_value = {13'd0, pattern_words_reg};
      ADDR_LOOP_CFG:      read_value = loop_cfg_reg;
      ADDR_FAIL_BITS:     read_value = fail_bits;
      ADDR_FAIL_CYCLES:   read_value = fail_cycles;
      ADDR_COMPARED_BITS: read_value = compared_bits;
      ADDR_PHASE:         read_value = {16'd0, phase_status};
      ADDR_FREQ:          read_value = {{16{freq_status[15]}}, freq_status};
      ADDR_CAP_POST:      read_value = {24'd0, cap_post_reg};
      ADDR_CAP_STATUS:    read_value = {8'd0, cap_next, cap_first, 7'd0, cap_stopped};
      ADDR_CAP_ADDR:      read_value = {24'd0, cap_addr_reg};
      ADDR_LOST_RECORDS:  read_value = lost_records;
      ADDR_SLIPS:         read_value = slips;
      default:            read_value = '0;
    endcase
  end

  // RESPONSE
  // Every access but a CAP_DATA read is answered in the cycle after the request.
  assign reg_ready = (reg_sel & ~cap_read) | cap_answer;
  assign reg_error = (reg_sel & ~cap_read & (~address_mapped | (reg_write & ~address_writable)))
                   | (cap_answer & cap_error);

  always_comb begin
    if (cap_answer)
      reg_rdata = cap_error ? 32'd0 : cap_read_data;
    else if (access_read && address_mapped)
      reg_rdata = read_value;
    else
      reg_rdata = '0;
  end

  // CAPTURE READ REQUEST
  // A four-phase handshake: the request rises only after the previous answer
  // has dropped, so an answer left over from before hrst_n is never taken.
  always_ff @(posedge hclk)
    if (!hrst_n) begin
      cap_pending <= 1'b0;
      cap_request <= 1'b0;
    end else if (cap_answer) begin
      cap_request <= 1'b0;
    end else if (cap_pending) begin
      cap_pending <= cap_ack;
      cap_request <= ~cap_ack;
    end else if (cap_read && !cap_request) begin
      cap_pending <= cap_ack;
      cap_request <= ~cap_ack;
    end

  // CAPTURE READ ANSWER
  assign cap_read_enable = cap_request & ~cap_ack & ~cap_reading & cap_stopped;
  assign cap_read_address = cap_addr_reg;

  // An lclk reset answers every live request with an error, so a read never
  // waits on a domain in reset.
  always_ff @(posedge lclk)
    if (!lrst_n) begin
      cap_ack <= cap_request;
      cap_error <= 1'b1;
      cap_reading <= 1'b0;
    end else begin
      cap_reading <= cap_read_enable;
      if (!cap_request) begin
        cap_ack <= 1'b0;
      end else if (cap_reading) begin
        cap_ack <= 1'b1;
        cap_error <= 1'b0;
      end else if (!cap_ack && !cap_stopped) begin
        cap_ack <= 1'b1;
        cap_error <= 1'b1;
      end
    end

  // CONTROL TO LCLK
  always_ff @(posedge lclk)
    if (!lrst_n) begin
      run <= 1'b0;
      start <= 1'b0;
    end else begin
      run <= ctrl_enable;
      start <= ctrl_enable & ~run;
    end

  // Copies follow the hclk registers every cycle and need no reset
  always_ff @(posedge lclk) begin
    min_care <= min_care_reg;
    align_timeout <= align_timeout_reg;
    pattern_words <= pattern_words_reg;
    loop_cfg <= loop_cfg_reg;
    cap_post <= cap_post_reg;
  end

endmodule
