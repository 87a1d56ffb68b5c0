`timescale 1ps/1ps

module latency_tb;

  localparam longint WCLK_HIGH_PS  = 2857;   // 175 MHz
  localparam longint WCLK_LOW_PS   = 2857;
  localparam longint QUARTER_PS    = 1428;
  localparam int     PIN_LIMIT     = 6;      // lclk cycles, pin register to phase
  localparam int     UPDATE_CYCLES = 1;      // lclk cycles, vote sums to phase
  localparam int     RESET_CYCLES  = 8;
  localparam int     QUIET_CYCLES  = 16;
  localparam int     WATCH_CYCLES  = 40;

  // The step word has edges in front of samples 0 and 16 only, both of phase
  // class 0, when the words around it are all zero. From phase 0 that is an
  // error of two votes, which moves the phase at any gain setting.
  localparam logic [31:0] STEP_WORD = 32'h0000_FFFF;

  // DUT PORTS
  logic        wclk = 1'b0;
  logic        lclk = 1'b0;
  logic        hclk = 1'b0;
  logic        wrst_n = 1'b0;
  logic        lrst_n = 1'b0;
  logic        hrst_n = 1'b0;
  logic [31:0] cmp_data = '0;
  logic        cmp_valid = 1'b0;
  logic        feed_ready;
  logic        flag_lock;
  logic        flag_pass;
  logic        flag_fail;
  logic        fail_valid;
  logic [71:0] fail_data;
  logic        reg_ready;
  logic        reg_error;
  logic [31:0] reg_rdata;
  logic [3:0]  scan_out;

  cdr_chan dut (
    .wclk       (wclk),
    .lclk       (lclk),
    .hclk       (hclk),
    .wrst_n     (wrst_n),
    .lrst_n     (lrst_n),
    .hrst_n     (hrst_n),
    .cmp_data   (cmp_data),
    .cmp_valid  (cmp_valid),
    .feed_data  (64'd0),
    .feed_valid (1'b0),
    .feed_ready (feed_ready),
    .flag_lock  (flag_lock),
    .flag_pass  (flag_pass),
    .flag_fail  (flag_fail),
    .fail_valid (fail_valid),
    .fail_data  (fail_data),
    .fail_ready (1'b1),
    .reg_sel    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_ready  (reg_ready),
    .reg_error  (reg_error),
    .reg_rdata  (reg_rdata),
    .scan_in    (4'd0),
    .scan_out   (scan_out),
    .scan_en    (1'b0),
    .test_mode  (1'b0)
  );

  // PROBES
  logic [31:0] pin_data;
  logic [23:0] vote_sums;
  logic [18:0] phase;

  assign pin_data = dut.u_recovery.u_front.pin_data;
  assign vote_sums = {dut.u_recovery.u_loop.adjacent[3], dut.u_recovery.u_loop.adjacent[2],
                      dut.u_recovery.u_loop.adjacent[1], dut.u_recovery.u_loop.adjacent[0]};
  assign phase = dut.u_recovery.u_loop.phase;

  // CLOCKS
  // lclk and hclk rise with every second and fourth wclk edge and share its
  // high time, as the leaf clock gates make them. The even wclk edges are the
  // lclk edges.
  longint wclk_edge = -1;

  always begin
    wclk_edge = wclk_edge + 1;
    {wclk, lclk, hclk} = {1'b1, wclk_edge % 2 == 0, wclk_edge % 4 == 0};
    #WCLK_HIGH_PS;
    {wclk, lclk, hclk} = 3'b000;
    #WCLK_LOW_PS;
  end

  // Every bench action and probe sits a quarter period after a wclk edge.
  task automatic next_word(input logic [31:0] word, input logic valid);
    cmp_data = word;
    cmp_valid = valid;
    @(posedge wclk);
    #QUARTER_PS;
  endtask

  int failures = 0;

  task automatic fail(input string message);
    $display("FAIL %s", message);
    failures++;
  endtask

  // ONE STEP
  task automatic measure(input bit late);
    string       slot;
    logic [18:0] phase_before;
    logic [23:0] sums_before;
    bit          quiet;
    longint      capture;
    longint      sums_edge;
    longint      phase_edge;
    int          lclk_edges;
    real         pin_cycles;
    real         update_cycles;

    slot = late ? "late word" : "early word";

    // reset of the word and loop domains
    wrst_n = 1'b0;
    lrst_n = 1'b0;
    repeat (RESET_CYCLES) next_word('0, 1'b0);
    wrst_n = 1'b1;
    lrst_n = 1'b1;

    // words without edges until phase and vote sums hold
    repeat (QUIET_CYCLES) next_word('0, 1'b1);
    phase_before = phase;
    sums_before = vote_sums;
    quiet = 1'b1;
    repeat (QUIET_CYCLES) begin
      next_word('0, 1'b1);
      if (phase !== phase_before || vote_sums !== sums_before) quiet = 1'b0;
    end
    if (((wclk_edge + 1) % 2 == 0) != late) begin
      next_word('0, 1'b1);
    end
    if (!quiet || $isunknown({phase_before, sums_before})) begin
      fail($sformatf("%s: phase or vote sums did not hold before the step", slot));
      return;
    end

    // step at the pin
    next_word(STEP_WORD, 1'b1);
    capture = wclk_edge;
    if (pin_data !== STEP_WORD) begin
      fail($sformatf("%s: pin register does not hold the step word after wclk edge %0d", slot, capture));
    end
    sums_edge = -1;
    phase_edge = -1;
    forever begin
      if (sums_edge < 0 && vote_sums !== sums_before) sums_edge = wclk_edge;
      if (phase_edge < 0 && phase !== phase_before) phase_edge = wclk_edge;
      if ((sums_edge >= 0 && phase_edge >= 0) || wclk_edge - capture >= WATCH_CYCLES) break;
      next_word('0, 1'b1);
    end
    if (sums_edge < 0) begin
      fail($sformatf("%s: vote sums did not change within %0d wclk cycles", slot, WATCH_CYCLES));
    end
    if (phase_edge < 0) begin
      fail($sformatf("%s: phase did not change within %0d wclk cycles", slot, WATCH_CYCLES));
    end
    if (sums_edge < 0 || phase_edge < 0) return;

    $display("%s: pin register at wclk edge %0d, vote sums at %0d, phase at %0d",
             slot, capture, sums_edge, phase_edge);

    // pin register to phase
    pin_cycles = real'(phase_edge - capture) / 2.0;
    lclk_edges = 0;
    for (longint edge_number = capture + 1; edge_number <= phase_edge; edge_number++) begin
      if (edge_number % 2 == 0) lclk_edges++;
    end
    if (phase_edge > capture && phase_edge - capture <= 2 * PIN_LIMIT) begin
      $display("PASS pin to phase, %s: %.1f lclk cycles (%0d lclk edges), limit %0d",
               slot, pin_cycles, lclk_edges, PIN_LIMIT);
    end else begin
      fail($sformatf("pin to phase, %s: %.1f lclk cycles (%0d lclk edges), limit %0d",
                     slot, pin_cycles, lclk_edges, PIN_LIMIT));
    end

    // vote sums to phase
    update_cycles = real'(phase_edge - sums_edge) / 2.0;
    if (sums_edge % 2 != 0) begin
      fail($sformatf("%s: vote sums changed at wclk edge %0d, which is not an lclk edge",
                     slot, sums_edge));
    end
    if (phase_edge - sums_edge == 2 * UPDATE_CYCLES) begin
      $display("PASS votes to phase, %s: %.1f lclk cycle, required %0d",
               slot, update_cycles, UPDATE_CYCLES);
    end else begin
      fail($sformatf("votes to phase, %s: %.1f lclk cycles, required %0d",
                     slot, update_cycles, UPDATE_CYCLES));
    end
  endtask

  // RUN
  initial begin
    repeat (RESET_CYCLES) next_word('0, 1'b0);
    hrst_n = 1'b1;
    measure(1'b0);
    measure(1'b1);
    if (failures == 0) begin
      $display("LATENCY PASS");
      $finish;
    end else begin
      $display("LATENCY FAIL (%0d)", failures);
      $fatal(1);
    end
  end

  initial begin
    #100_000_000;
    $display("LATENCY FAIL (watchdog)");
    $fatal(1);
  end

endmodule
