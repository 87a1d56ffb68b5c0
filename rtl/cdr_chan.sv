// Channel partition: clock recovery, alignment, compare, capture and register slice.
module cdr_chan #(
  parameter int ALIGN_OFFSETS = 43
) (
  input  logic        wclk,
  input  logic        lclk,
  input  logic        hclk,
  input  logic        wrst_n,
  input  logic        lrst_n,
  input  logic        hrst_n,
  input  logic [31:0] cmp_data,
  input  logic        cmp_valid,
  input  logic [63:0] feed_data,
  input  logic        feed_valid,
  output logic        feed_ready,
  output logic        flag_lock,
  output logic        flag_pass,
  output logic        flag_fail,
  output logic        fail_valid,
  output logic [71:0] fail_data,
  input  logic        fail_ready,
  input  logic        reg_sel,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ready,
  output logic        reg_error,
  output logic [31:0] reg_rdata,
  // Scan is stitched after placement, and no clock gate sits inside
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
  /* verilator lint_on UNUSEDSIGNAL */
);

  // reset pin registers
  logic        wrst_pin;
  logic        lrst_pin;
  logic        hrst_pin;

  // input pin registers
  logic [63:0] feed_data_pin;
  logic        feed_valid_pin;
  logic        fail_ready_pin;
  logic        reg_sel_pin;
  logic        reg_write_pin;
  logic [7:0]  reg_addr_pin;
  logic [31:0] reg_wdata_pin;

  // recovery
  logic [16:0] bits;
  logic [4:0]  bit_count;
  logic        locked;
  logic [15:0] phase_status;
  logic [15:0] freq_status;

  // aligner
  logic        aligner_feed_ready;
  logic        pair_valid;
  logic [15:0] pair_received;
  logic [15:0] pair_expected;
  logic [15:0] pair_care;
  logic [23:0] pair_index;
  logic        searching;
  logic        aligned;
  logic        done;
  logic        timed_out;
  logic        overflow;
  logic        underflow;
  logic        starve;
  logic [23:0] align_offset;

  // compare
  logic        record_valid;
  logic [71:0] record_data;
  logic        half_word_fail;
  logic [31:0] fail_bits;
  logic [31:0] fail_cycles;
  logic [31:0] compared_bits;
  logic [31:0] lost_records;
  logic [31:0] slips;
  logic        done_seen;
  logic        timeout_seen;
  logic        overflow_seen;
  logic        underflow_seen;
  logic        starve_seen;
  logic        lost_seen;
  logic        lock_flag;
  logic        pass_flag;
  logic        fail_flag;

  // capture
  logic        cap_read_enable;
  logic [7:0]  cap_read_address;
  logic [31:0] cap_read_data;
  logic        cap_stopped;
  logic [7:0]  cap_first;
  logic [7:0]  cap_next;

  // register slice
  logic        run;
  logic        start;
  logic [7:0]  min_care;
  logic [19:0] align_timeout;
  logic [18:0] pattern_words;
  logic [31:0] loop_cfg;
  logic [7:0]  cap_post;
  logic [11:0] status;
  logic        answer_ready;
  logic        answer_error;
  logic [31:0] answer_data;

  // RESET PIN REGISTERS
  always_ff @(posedge wclk)
    wrst_pin <= wrst_n;

  always_ff @(posedge lclk)
    lrst_pin <= lrst_n;

  always_ff @(posedge hclk)
    hrst_pin <= hrst_n;

  // LCLK PIN REGISTERS
  always_ff @(posedge lclk)
    if (!lrst_pin) begin
      feed_valid_pin <= 1'b0;
      fail_ready_pin <= 1'b0;
      feed_ready <= 1'b0;
      flag_lock <= 1'b0;
      flag_pass <= 1'b0;
      flag_fail <= 1'b0;
      fail_valid <= 1'b0;
    end else begin
      feed_valid_pin <= feed_valid;
      fail_ready_pin <= fail_ready;
      feed_ready <= aligner_feed_ready;
      flag_lock <= lock_flag;
      flag_pass <= pass_flag;
      flag_fail <= fail_flag;
      fail_valid <= record_valid;
    end

  always_ff @(posedge lclk) begin
    feed_data_pin <= feed_data;
    fail_data <= record_data;
  end

  // HCLK PIN REGISTERS
  always_ff @(posedge hclk)
    if (!hrst_pin) begin
      reg_sel_pin <= 1'b0;
      reg_ready <= 1'b0;
      reg_error <= 1'b0;
    end else begin
      reg_sel_pin <= reg_sel;
      reg_ready <= answer_ready;
      reg_error <= answer_error;
    end

  always_ff @(posedge hclk) begin
    reg_write_pin <= reg_write;
    reg_addr_pin <= reg_addr;
    reg_wdata_pin <= reg_wdata;
    reg_rdata <= answer_data;
  end

  assign scan_out = 4'd0;

  // RECOVERY
  chan_recovery u_recovery (
    .wclk         (wclk),
    .lclk         (lclk),
    .wrst_n       (wrst_pin),
    .lrst_n       (lrst_pin),
    .cmp_data     (cmp_data),
    .cmp_valid    (cmp_valid),
    .loop_cfg     (loop_cfg),
    .bits         (bits),
    .bit_count    (bit_count),
    .locked       (locked),
    .phase_status (phase_status),
    .freq_status  (freq_status)
  );

  // ALIGNER
  chan_aligner #(
    .ALIGN_OFFSETS (ALIGN_OFFSETS)
  ) u_aligner (
    .clk           (lclk),
    .rst_n         (lrst_pin),
    .run           (run),
    .bits          (bits),
    .bit_count     (bit_count),
    .locked        (locked),
    .min_care      (min_care),
    .align_timeout (align_timeout),
    .pattern_words (pattern_words),
    .feed_data     (feed_data_pin),
    .feed_valid    (feed_valid_pin),
    .feed_ready    (aligner_feed_ready),
    .pair_valid    (pair_valid),
    .pair_received (pair_received),
    .pair_expected (pair_expected),
    .pair_care     (pair_care),
    .pair_index    (pair_index),
    .searching     (searching),
    .aligned       (aligned),
    .done          (done),
    .timed_out     (timed_out),
    .overflow      (overflow),
    .underflow     (underflow),
    .starve        (starve),
    .align_offset  (align_offset)
  );

  // COMPARE
  chan_compare u_compare (
    .clk            (lclk),
    .rst_n          (lrst_pin),
    .run            (run),
    .start          (start),
    .pair_valid     (pair_valid),
    .pair_received  (pair_received),
    .pair_expected  (pair_expected),
    .pair_care      (pair_care),
    .pair_index     (pair_index),
    .done           (done),
    .timed_out      (timed_out),
    .overflow       (overflow),
    .underflow      (underflow),
    .starve         (starve),
    .locked         (locked),
    .bit_count      (bit_count),
    .fail_ready     (fail_ready_pin),
    .fail_valid     (record_valid),
    .fail_data      (record_data),
    .half_word_fail (half_word_fail),
    .fail_bits      (fail_bits),
    .fail_cycles    (fail_cycles),
    .compared_bits  (compared_bits),
    .lost_records   (lost_records),
    .slips          (slips),
    .done_seen      (done_seen),
    .timeout_seen   (timeout_seen),
    .overflow_seen  (overflow_seen),
    .underflow_seen (underflow_seen),
    .starve_seen    (starve_seen),
    .lost_seen      (lost_seen),
    .flag_lock      (lock_flag),
    .flag_pass      (pass_flag),
    .flag_fail      (fail_flag)
  );

  // CAPTURE
  chan_capture u_capture (
    .clk          (lclk),
    .rst_n        (lrst_pin),
    .start        (start),
    .entry_valid  (pair_valid),
    .entry_data   ({pair_expected, pair_received}),
    .entry_fail   (half_word_fail),
    .pattern_done (done),
    .cap_post     (cap_post),
    .read_enable  (cap_read_enable),
    .read_address (cap_read_address),
    .read_data    (cap_read_data),
    .stopped      (cap_stopped),
    .first        (cap_first),
    .next_address (cap_next)
  );

  // REGISTER SLICE
  assign status = {cap_stopped, lost_seen, starve_seen, underflow_seen, overflow_seen, timeout_seen,
                   fail_flag, pass_flag, done_seen, aligned, searching, lock_flag};

  chan_regs u_regs (
    .hclk             (hclk),
    .hrst_n           (hrst_pin),
    .lclk             (lclk),
    .lrst_n           (lrst_pin),
    .reg_sel          (reg_sel_pin),
    .reg_write        (reg_write_pin),
    .reg_addr         (reg_addr_pin),
    .reg_wdata        (reg_wdata_pin),
    .reg_ready        (answer_ready),
    .reg_error        (answer_error),
    .reg_rdata        (answer_data),
    .run              (run),
    .start            (start),
    .min_care         (min_care),
    .align_timeout    (align_timeout),
    .pattern_words    (pattern_words),
    .loop_cfg         (loop_cfg),
    .cap_post         (cap_post),
    .status           (status),
    .align_offset     (align_offset),
    .fail_bits        (fail_bits),
    .fail_cycles      (fail_cycles),
    .compared_bits    (compared_bits),
    .phase_status     (phase_status),
    .freq_status      (freq_status),
    .lost_records     (lost_records),
    .slips            (slips),
    .cap_stopped      (cap_stopped),
    .cap_first        (cap_first),
    .cap_next         (cap_next),
    .cap_read_enable  (cap_read_enable),
    .cap_read_address (cap_read_address),
    .cap_read_data    (cap_read_data)
  );

endmodule
