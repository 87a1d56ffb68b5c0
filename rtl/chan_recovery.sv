// Clock and data recovery of one channel: front end, loop and bit sampler.
module chan_recovery (
  input  logic        wclk,
  input  logic        lclk,
  input  logic        wrst_n,
  input  logic        lrst_n,
  input  logic [31:0] cmp_data,
  input  logic        cmp_valid,
  input  logic [31:0] loop_cfg,
  output logic [16:0] bits,
  output logic [4:0]  bit_count,
  output logic        locked,
  output logic [15:0] phase_status,
  output logic [15:0] freq_status
);

  logic [31:0] word_early;
  logic        valid_early;
  logic [15:0] votes_early;
  logic [31:0] word_late;
  logic        valid_late;
  logic [15:0] votes_late;
  logic [1:0]  sample_index;
  logic        wrap_up;
  logic        wrap_down;
  logic        sample_valid;

  chan_front u_front (
    .wclk        (wclk),
    .wrst_n      (wrst_n),
    .cmp_data    (cmp_data),
    .cmp_valid   (cmp_valid),
    .word_early  (word_early),
    .valid_early (valid_early),
    .votes_early (votes_early),
    .word_late   (word_late),
    .valid_late  (valid_late),
    .votes_late  (votes_late)
  );

  chan_loop u_loop (
    .lclk         (lclk),
    .lrst_n       (lrst_n),
    .loop_cfg     (loop_cfg),
    .votes_early  (votes_early),
    .valid_early  (valid_early),
    .votes_late   (votes_late),
    .valid_late   (valid_late),
    .sample_index (sample_index),
    .wrap_up      (wrap_up),
    .wrap_down    (wrap_down),
    .sample_valid (sample_valid),
    .locked       (locked),
    .phase_status (phase_status),
    .freq_status  (freq_status)
  );

  chan_sampler u_sampler (
    .lclk         (lclk),
    .lrst_n       (lrst_n),
    .word_early   (word_early),
    .word_late    (word_late),
    .sample_index (sample_index),
    .wrap_up      (wrap_up),
    .wrap_down    (wrap_down),
    .sample_valid (sample_valid),
    .bits         (bits),
    .bit_count    (bit_count)
  );

endmodule
