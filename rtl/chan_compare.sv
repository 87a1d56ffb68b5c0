// Mask-and-compare of received half-words with fail counters, fail records and channel flags.
module chan_compare (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        start,
  input  logic        pair_valid,
  input  logic [15:0] pair_received,
  input  logic [15:0] pair_expected,
  input  logic [15:0] pair_care,
  input  logic [23:0] pair_index,
  input  logic        done,
  input  logic        timed_out,
  input  logic        overflow,
  input  logic        underflow,
  input  logic        starve,
  input  logic        locked,
  input  logic [4:0]  bit_count,
  input  logic        fail_ready,       // pin-registered throttle
  output logic        fail_valid,       // to the fail_valid pin register
  output logic [71:0] fail_data,        // to the fail_data pin register
  output logic        half_word_fail,   // to capture, with the pair
  output logic [31:0] fail_bits,
  output logic [31:0] fail_cycles,
  output logic [31:0] compared_bits,
  output logic [31:0] lost_records,
  output logic [31:0] slips,
  output logic        done_seen,
  output logic        timeout_seen,
  output logic        overflow_seen,
  output logic        underflow_seen,
  output logic        starve_seen,
  output logic        lost_seen,
  output logic        flag_lock,        // to the flag pin registers
  output logic        flag_pass,
  output logic        flag_fail
);

  logic [15:0] mismatch;
  logic [4:0]  mismatch_count;
  logic        record_lost;
  logic        counted;
  logic [4:0]  counted_bits;
  logic        counted_lost;
  logic        fail_seen;
  logic        compared_seen;
  logic        error_seen;
  logic [32:0] fail_bits_sum;
  logic [32:0] fail_cycles_sum;
  logic [32:0] compared_bits_sum;
  logic [32:0] lost_records_sum;
  logic [16:0] slips_short_sum;
  logic [16:0] slips_long_sum;

  // MISMATCH AND RECORD
  assign mismatch = (pair_received ^ pair_expected) & pair_care;
  assign half_word_fail = |mismatch;

  always_comb begin
    mismatch_count = '0;
    for (int i = 0; i < 16; i++)
      mismatch_count = mismatch_count + {4'd0, mismatch[i]};
  end

  assign fail_valid = pair_valid & half_word_fail & fail_ready;
  assign record_lost = pair_valid & half_word_fail & ~fail_ready;
  assign fail_data = {pair_care, pair_expected, pair_received, pair_index};

  // COUNTER STAGE
  always_ff @(posedge clk)
    if (!rst_n) begin
      counted <= 1'b0;
      counted_lost <= 1'b0;
    end else begin
      counted <= pair_valid & ~start;
      counted_lost <= record_lost & ~start;
    end

  always_ff @(posedge clk)
    if (pair_valid)
      counted_bits <= mismatch_count;

  assign fail_bits_sum = {1'b0, fail_bits} + {28'd0, counted_bits};
  assign fail_cycles_sum = {1'b0, fail_cycles} + 33'd1;
  assign compared_bits_sum = {1'b0, compared_bits} + 33'd16;
  assign lost_records_sum = {1'b0, lost_records} + 33'd1;

  always_ff @(posedge clk)
    if (!rst_n || start) begin
      fail_bits <= '0;
      fail_cycles <= '0;
      compared_bits <= '0;
      lost_records <= '0;
    end else begin
      if (counted) begin
        fail_bits <= fail_bits_sum[32] ? '1 : fail_bits_sum[31:0];
        compared_bits <= compared_bits_sum[32] ? '1 : compared_bits_sum[31:0];
      end
      if (counted && counted_bits != 5'd0)
        fail_cycles <= fail_cycles_sum[32] ? '1 : fail_cycles_sum[31:0];
      if (counted_lost)
        lost_records <= lost_records_sum[32] ? '1 : lost_records_sum[31:0];
    end

  // SLIPS
  assign slips_short_sum = {1'b0, slips[15:0]} + 17'd1;
  assign slips_long_sum = {1'b0, slips[31:16]} + 17'd1;

  always_ff @(posedge clk)
    if (!rst_n || start)
      slips <= '0;
    else if (run) begin
      if (bit_count == 5'd15 && !slips_short_sum[16])
        slips[15:0] <= slips_short_sum[15:0];
      if (bit_count == 5'd17 && !slips_long_sum[16])
        slips[31:16] <= slips_long_sum[15:0];
    end

  // STICKY STATUS
  // These follow pair_valid like the counters, with run low too, so that the
  // pair in flight when the channel stops reaches the status with its count.
  always_ff @(posedge clk)
    if (!rst_n || start) begin
      fail_seen <= 1'b0;
      compared_seen <= 1'b0;
      lost_seen <= 1'b0;
      done_seen <= 1'b0;
      overflow_seen <= 1'b0;
      underflow_seen <= 1'b0;
      starve_seen <= 1'b0;
    end else begin
      fail_seen <= fail_seen | (pair_valid & half_word_fail);
      compared_seen <= compared_seen | pair_valid;
      lost_seen <= lost_seen | record_lost;
      done_seen <= done_seen | done;
      overflow_seen <= overflow_seen | overflow;
      underflow_seen <= underflow_seen | underflow;
      starve_seen <= starve_seen | starve;
    end

  // The aligner's time-out register is sticky until the start, and it changes
  // at the same edge as its state leaves the search, so it is used as it is.
  assign timeout_seen = timed_out;

  // FLAGS
  assign error_seen = fail_seen | lost_seen | timeout_seen | overflow_seen | underflow_seen | starve_seen;
  assign flag_fail = error_seen;
  // a pattern that ended before the search found it compared nothing, so it never passes
  assign flag_pass = done_seen & compared_seen & ~error_seen;
  assign flag_lock = locked;

endmodule
