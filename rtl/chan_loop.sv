// Vote pair sum, second-order loop filter, phase register and lock detector.
module chan_loop (
  input  logic        lclk,
  input  logic        lrst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] loop_cfg,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [15:0] votes_early,
  input  logic        valid_early,
  input  logic [15:0] votes_late,
  input  logic        valid_late,
  output logic [1:0]  sample_index,
  output logic        wrap_up,
  output logic        wrap_down,
  output logic        sample_valid,
  output logic        locked,
  output logic [15:0] phase_status,
  output logic [15:0] freq_status
);

  // CONFIGURATION FIELDS
  logic [2:0] prop_shift;
  logic [2:0] int_shift;
  logic [2:0] acq_prop_shift;
  logic [2:0] acq_int_shift;
  logic [1:0] lock_rise;
  logic [1:0] lock_fall;
  logic [2:0] near_max;

  assign prop_shift = loop_cfg[2:0];
  assign int_shift = loop_cfg[6:4];
  assign acq_prop_shift = loop_cfg[10:8];
  assign acq_int_shift = loop_cfg[14:12];
  assign lock_rise = loop_cfg[17:16];
  assign lock_fall = loop_cfg[19:18];
  assign near_max = loop_cfg[22:20];

  // VOTE PAIR SUM
  // Each register holds the votes of two neighbouring phase classes summed over
  // both words, so the loop below only selects and subtracts.
  logic [4:0] class_sum [4];
  logic [5:0] adjacent [4];
  logic       pair_valid;

  for (genvar c = 0; c < 4; c++) begin : g_pair
    assign class_sum[c] = {1'b0, votes_early[4 * c +: 4]} + {1'b0, votes_late[4 * c +: 4]};
  end

  always_ff @(posedge lclk) begin
    for (int c = 0; c < 4; c++) begin
      adjacent[c] <= {1'b0, class_sum[c]} + {1'b0, class_sum[(c + 1) % 4]};
    end
  end

  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= valid_early & valid_late;
    end
  end

  // PHASE ERROR
  logic [18:0] phase;
  logic [1:0]  sample;
  logic [5:0]  early_votes;
  logic [5:0]  late_votes;
  logic [5:0]  near_votes;
  logic [5:0]  far_votes;
  logic [6:0]  error;

  assign sample = phase[18:17];
  assign early_votes = adjacent[sample - 2'd1];
  assign late_votes = adjacent[sample + 2'd1];
  assign near_votes = adjacent[sample];
  assign far_votes = adjacent[sample + 2'd2];
  assign error = {1'b0, early_votes} - {1'b0, late_votes};

  // LOOP FILTER
  logic signed [17:0] freq;
  logic [2:0]         prop_select;
  logic [2:0]         int_select;
  logic signed [20:0] prop_term;
  logic signed [20:0] phase_sum;
  logic signed [18:0] int_term;
  logic signed [18:0] freq_sum;
  logic signed [17:0] freq_next;

  assign prop_select = locked ? prop_shift : acq_prop_shift;
  assign int_select = locked ? int_shift : acq_int_shift;
  assign prop_term = {{14{error[6]}}, error} <<< (4'd12 - {1'b0, prop_select});
  assign phase_sum = {2'b00, phase} + prop_term + {{3{freq[17]}}, freq};
  assign int_term = {{12{error[6]}}, error} <<< (3'd7 - int_select);
  assign freq_sum = {freq[17], freq} + int_term;

  always_comb begin
    if (freq_sum[18] != freq_sum[17]) begin
      freq_next = {freq_sum[18], {17{~freq_sum[18]}}};
    end else begin
      freq_next = freq_sum[17:0];
    end
  end

  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      phase <= '0;
      freq <= '0;
      wrap_up <= 1'b0;
      wrap_down <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= pair_valid;
      wrap_up <= pair_valid & ~phase_sum[20] & phase_sum[19];
      wrap_down <= pair_valid & phase_sum[20];
      if (pair_valid) begin
        phase <= phase_sum[18:0];
        freq <= freq_next;
      end
    end
  end

  // LOCK DETECTOR
  logic [7:0] score;
  logic [7:0] score_top;
  logic [7:0] score_step;
  logic [7:0] score_next;

  assign score_top = 8'd16 << lock_rise;
  assign score_step = 8'd1 << lock_fall;

  always_comb begin
    if (near_votes > {3'b000, near_max}) begin
      score_next = (score > score_step) ? score - score_step : 8'd0;
    end else if (far_votes != 6'd0) begin
      score_next = (score >= score_top) ? score_top : score + 8'd1;
    end else begin
      score_next = score;
    end
  end

  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      score <= '0;
      locked <= 1'b0;
    end else if (pair_valid) begin
      score <= score_next;
      if (locked) begin
        locked <= (score_next != 8'd0);
      end else begin
        locked <= (score_next == score_top);
      end
    end
  end

  // STATUS VIEWS
  assign sample_index = sample;
  assign phase_status = phase[18:3];
  assign freq_status = freq[17:2];

endmodule
