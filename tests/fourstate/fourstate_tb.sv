`timescale 1ns/1ps

module fourstate_tb;

  localparam longint WCLK_PERIOD_PS = 5714;  // 175 MHz
  localparam longint WCLK_HALF_PS   = WCLK_PERIOD_PS / 2;
  localparam int     HOLD_CYCLES    = 16;    // resets held from time zero
  localparam int     SETTLE_CYCLES  = 48;    // last release to the output checks
  localparam int     WINDOW_CYCLES  = 64;
  localparam int     PULSE_CYCLES   = 7;     // div_rst_n alone in mid-run
  localparam int     HISTORY        = 4096;
  localparam int     MESSAGE_LIMIT  = 30;

  // DUT PORTS
  logic         wclk;
  logic         div_rst_n;
  logic         wrst_n;
  logic         lrst_n;
  logic         hresetn;
  logic [3:0]   feed_ready;
  logic [3:0]   flag_lock;
  logic [3:0]   flag_pass;
  logic [3:0]   flag_fail;
  logic         lclk_out;
  logic         hclk_out;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic [19:0]  scan_out;

  cdr_top dut (
    .wclk       (wclk),
    .div_rst_n  (div_rst_n),
    .wrst_n     (wrst_n),
    .lrst_n     (lrst_n),
    .hresetn    (hresetn),
    .cmp_data   (128'd0),
    .cmp_valid  (4'd0),
    .feed_data  (256'd0),
    .feed_valid (4'd0),
    .feed_ready (feed_ready),
    .flag_lock  (flag_lock),
    .flag_pass  (flag_pass),
    .flag_fail  (flag_fail),
    .lclk_out   (lclk_out),
    .hclk_out   (hclk_out),
    .hsel       (1'b0),
    .haddr      (16'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_in    (20'd0),
    .scan_out   (scan_out),
    .scan_en    (1'b0),
    .test_mode  (1'b0)
  );

  // WORD CLOCK
  initial begin
    wclk = 1'b0;
    forever begin
      #(WCLK_HALF_PS * 1ps);
      wclk = ~wclk;
    end
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // FAILURE RECORD
  int    errors;
  string case_name;

  function automatic void fail(string signal, string what);
    errors++;
    if (errors <= MESSAGE_LIMIT) begin
      $display("ERROR at %0.3f ns, %s: %s", $realtime, signal, what);
    end
  endfunction

  // DIVIDED CLOCK EDGES
  // A divided clock may rise only at a wclk rising edge and must be low while
  // wclk is low, which the phase of each edge in the wclk period shows.
  longint lclk_last_ps;
  longint hclk_last_ps;
  longint lclk_min_ps;
  longint hclk_min_ps;

  initial begin
    lclk_last_ps = -1;
    hclk_last_ps = -1;
    lclk_min_ps  = 64'h7FFF_FFFF_FFFF_FFFF;
    hclk_min_ps  = 64'h7FFF_FFFF_FFFF_FFFF;
  end

  always @(posedge lclk_out) begin
    if (now_ps() % WCLK_PERIOD_PS != WCLK_HALF_PS) begin
      fail("lclk_out", "rising edge not at a wclk rising edge");
    end
    if (lclk_out === 1'b1) begin
      if (lclk_last_ps >= 0 && now_ps() - lclk_last_ps < 2 * WCLK_PERIOD_PS) begin
        fail("lclk_out", $sformatf("period of %0.3f ns since the rising edge at %0.3f ns",
             (now_ps() - lclk_last_ps) / 1000.0, lclk_last_ps / 1000.0));
      end
      if (lclk_last_ps >= 0 && now_ps() - lclk_last_ps < lclk_min_ps) begin
        lclk_min_ps = now_ps() - lclk_last_ps;
      end
      lclk_last_ps = now_ps();
    end
  end

  always @(posedge hclk_out) begin
    if (now_ps() % WCLK_PERIOD_PS != WCLK_HALF_PS) begin
      fail("hclk_out", "rising edge not at a wclk rising edge");
    end
    if (hclk_out === 1'b1) begin
      if (hclk_last_ps >= 0 && now_ps() - hclk_last_ps < 4 * WCLK_PERIOD_PS) begin
        fail("hclk_out", $sformatf("period of %0.3f ns since the rising edge at %0.3f ns",
             (now_ps() - hclk_last_ps) / 1000.0, hclk_last_ps / 1000.0));
      end
      if (hclk_last_ps >= 0 && now_ps() - hclk_last_ps < hclk_min_ps) begin
        hclk_min_ps = now_ps() - hclk_last_ps;
      end
      hclk_last_ps = now_ps();
    end
  end

  always @(negedge lclk_out) begin
    if (now_ps() > 0 && now_ps() % WCLK_PERIOD_PS != 0) begin
      fail("lclk_out", "falling edge not at a wclk falling edge");
    end
  end

  always @(negedge hclk_out) begin
    if (now_ps() > 0 && now_ps() % WCLK_PERIOD_PS != 0) begin
      fail("hclk_out", "falling edge not at a wclk falling edge");
    end
  end

  always @(negedge wclk) begin
    #(500ps);
    if (lclk_out !== 1'b0 || hclk_out !== 1'b0) begin
      fail("lclk_out, hclk_out", $sformatf("not low while wclk is low (%b, %b)", lclk_out, hclk_out));
    end
  end

  // RESET RULES
  // Every wclk edge is examined with the values from just before it, which an
  // outside register would sample. The divided clocks are read half a nanosecond
  // after the edge to see whether it was also their edge. Rules, counted in port
  // samples:
  //   - the first wclk edge that samples div_rst_n low is e. The divided clocks
  //     may still rise at e+1 and e+2 and are low from e+3 on. feed_ready and
  //     hreadyout are low after edge e+2.
  //   - the first wclk edge that samples div_rst_n high again is p. Both divided
  //     clocks first rise at p+3, and feed_ready (hreadyout) stays low through
  //     the fourth lclk (hclk) edge from then, two edges of reset hold and two
  //     edges for the reset to reach the port's logic.
  //   - lrst_n sampled low at lclk edge k gives feed_ready low at edge k+2 and
  //     the flags low after that edge. hresetn sampled low at hclk edge k gives
  //     hreadyout low at edge k+2.
  int     cycle;
  logic   div_last;
  int     div_low_edge;       // e
  int     div_high_edge;      // p
  logic   divider_in_reset;
  int     lclk_since_release;
  int     hclk_since_release;
  logic   force_feed;
  logic   force_hready;
  int     lclk_count;
  int     hclk_count;
  logic   lrst_history[HISTORY];
  logic   hrst_history[HISTORY];
  int     lclk_prev_edge;
  int     hclk_prev_edge;

  // OUTPUT WINDOW
  logic   window;
  int     window_lclk;
  int     window_hclk;
  int     window_cycles;
  logic   hrdata_unknown;

  initial begin
    cycle              = 0;
    div_last           = 1'b1;
    div_low_edge       = -100;
    div_high_edge      = -100;
    divider_in_reset   = 1'b0;
    lclk_since_release = 100;
    hclk_since_release = 100;
    force_feed         = 1'b0;
    force_hready       = 1'b0;
    lclk_count         = 0;
    hclk_count         = 0;
    lclk_prev_edge     = -1;
    hclk_prev_edge     = -1;
    window             = 1'b0;
    window_lclk        = 0;
    window_hclk        = 0;
    window_cycles      = 0;
    hrdata_unknown     = 1'b0;
  end

  always @(posedge wclk) begin
    logic       div_sample;
    logic       lrst_sample;
    logic       hrst_sample;
    logic [3:0] feed_ready_before;
    logic       hreadyout_before;
    logic       hresp_before;
    logic [3:0] lock_before;
    logic [3:0] pass_before;
    logic [3:0] fail_before;
    logic       lclk_rose;
    logic       hclk_rose;
    logic       stopped;

    div_sample        = div_rst_n;
    lrst_sample       = lrst_n;
    hrst_sample       = hresetn;
    feed_ready_before = feed_ready;
    hreadyout_before  = hreadyout;
    hresp_before      = hresp;
    lock_before       = flag_lock;
    pass_before       = flag_pass;
    fail_before       = flag_fail;
    cycle++;

    #(500ps);
    lclk_rose = (lclk_out === 1'b1);
    hclk_rose = (hclk_out === 1'b1);

    // divider reset edges
    if (div_sample === 1'b0 && div_last !== 1'b0) begin
      div_low_edge     = cycle;
      divider_in_reset = 1'b1;
    end
    if (div_sample === 1'b1 && div_last === 1'b0) begin
      // a pulse shorter than three wclk cycles is held for three by the block
      div_high_edge      = (cycle > div_low_edge + 3) ? cycle : div_low_edge + 3;
      divider_in_reset   = 1'b0;
      lclk_since_release = 0;
      hclk_since_release = 0;
    end
    div_last = div_sample;

    if (cycle == div_low_edge + 3) begin
      force_feed   = 1'b1;
      force_hready = 1'b1;
    end

    // divided clocks stopped
    stopped = (cycle >= div_low_edge + 3) && (divider_in_reset || cycle <= div_high_edge + 2);
    if (stopped && (lclk_out !== 1'b0 || hclk_out !== 1'b0)) begin
      fail("lclk_out, hclk_out", $sformatf("not low %0d wclk edges after div_rst_n was sampled low (%b, %b)",
           cycle - div_low_edge, lclk_out, hclk_out));
    end
    if (!divider_in_reset && cycle == div_high_edge + 3 && !(lclk_rose && hclk_rose)) begin
      fail("lclk_out, hclk_out", $sformatf("no first edge at the third wclk edge after div_rst_n release (%b, %b)",
           lclk_out, hclk_out));
    end

    // forced low by the divider reset
    if (force_feed && feed_ready_before !== 4'd0) begin
      fail("feed_ready", $sformatf("%b while the divider reset or its hold keeps lclk logic in reset",
           feed_ready_before));
    end
    if (force_hready && hreadyout_before !== 1'b0) begin
      fail("hreadyout", $sformatf("%b while the divider reset or its hold keeps hclk logic in reset",
           hreadyout_before));
    end

    // lclk domain
    if (lclk_rose) begin
      lrst_history[lclk_count % HISTORY] = lrst_sample;
      if (lclk_count >= 2 && lrst_history[(lclk_count - 2) % HISTORY] !== 1'b1
          && feed_ready_before !== 4'd0) begin
        fail("feed_ready", $sformatf("%b at the second lclk edge after lrst_n was sampled low", feed_ready_before));
      end
      if (lclk_count >= 3 && lrst_history[(lclk_count - 3) % HISTORY] !== 1'b1
          && {lock_before, pass_before, fail_before} !== 12'd0) begin
        fail("flag_lock, flag_pass, flag_fail", $sformatf("%b %b %b after the lclk edge that applies lrst_n",
             lock_before, pass_before, fail_before));
      end
      if (!divider_in_reset && lclk_since_release < 100) begin
        lclk_since_release++;
        if (lclk_since_release == 4) begin
          force_feed = 1'b0;
        end
      end
      if (window && lclk_prev_edge >= 0 && cycle - lclk_prev_edge != 2) begin
        fail("lclk_out", $sformatf("period of %0d wclk cycles", cycle - lclk_prev_edge));
      end
      lclk_prev_edge = cycle;
      lclk_count++;
      if (window) begin
        window_lclk++;
      end
    end

    // hclk domain
    if (hclk_rose) begin
      hrst_history[hclk_count % HISTORY] = hrst_sample;
      if (!lclk_rose) begin
        fail("hclk_out", "rising edge without an lclk_out rising edge");
      end
      if (hclk_count >= 2 && hrst_history[(hclk_count - 2) % HISTORY] !== 1'b1
          && hreadyout_before !== 1'b0) begin
        fail("hreadyout", $sformatf("%b at the second hclk edge after hresetn was sampled low", hreadyout_before));
      end
      if (!divider_in_reset && hclk_since_release < 100) begin
        hclk_since_release++;
        if (hclk_since_release == 4) begin
          force_hready = 1'b0;
        end
      end
      if (window && hclk_prev_edge >= 0 && cycle - hclk_prev_edge != 4) begin
        fail("hclk_out", $sformatf("period of %0d wclk cycles", cycle - hclk_prev_edge));
      end
      hclk_prev_edge = cycle;
      hclk_count++;
      if (window) begin
        window_hclk++;
      end
    end

    // outputs after the domain resets
    if (window) begin
      window_cycles++;
      if ($isunknown({lock_before, pass_before, fail_before, feed_ready_before, hreadyout_before, hresp_before})) begin
        fail("flags, feed_ready, hreadyout, hresp", $sformatf("unknown: lock %b pass %b fail %b ready %b hreadyout %b hresp %b",
             lock_before, pass_before, fail_before, feed_ready_before, hreadyout_before, hresp_before));
      end
      if (feed_ready_before !== 4'hF) begin
        fail("feed_ready", $sformatf("%b after reset with every channel disabled", feed_ready_before));
      end
      if (hreadyout_before !== 1'b1 || hresp_before !== 1'b0) begin
        fail("hreadyout, hresp", $sformatf("%b %b after reset with the bus idle", hreadyout_before, hresp_before));
      end
      if ($isunknown(hrdata)) begin
        hrdata_unknown = 1'b1;
      end
    end
  end

  // Changes between clock edges are checked as well, so that a short unknown
  // pulse on an output is not missed.
  always @(flag_lock or flag_pass or flag_fail or feed_ready or hreadyout or hresp or lclk_out or hclk_out) begin
    if (window && $isunknown({flag_lock, flag_pass, flag_fail, feed_ready, hreadyout, hresp, lclk_out, hclk_out})) begin
      fail("control outputs", $sformatf("unknown: lock %b pass %b fail %b ready %b hreadyout %b hresp %b lclk %b hclk %b",
           flag_lock, flag_pass, flag_fail, feed_ready, hreadyout, hresp, lclk_out, hclk_out));
    end
  end

  // STIMULUS
  // Resets change one nanosecond after a wclk rising edge, which is also after
  // any lclk or hclk edge, so every domain samples them cleanly.
  task automatic wait_cycles(int count);
    repeat (count) @(posedge wclk);
    #(1ns);
  endtask

  task automatic check_window();
    window_lclk   = 0;
    window_hclk   = 0;
    window_cycles = 0;
    wait_cycles(SETTLE_CYCLES);
    window = 1'b1;
    wait_cycles(WINDOW_CYCLES);
    window = 1'b0;
    if (window_lclk < WINDOW_CYCLES / 2 - 1 || window_hclk < WINDOW_CYCLES / 4 - 1) begin
      fail("lclk_out, hclk_out", $sformatf("%0d and %0d edges in %0d wclk cycles", window_lclk, window_hclk,
           window_cycles));
    end
  endtask

  function automatic void report(string label, int failures);
    $display("%s %s", failures == 0 ? "PASS" : "FAIL", label);
  endfunction

  // Permutation number n of the four resets (0 to 23), as reset indices.
  function automatic void permutation(int number, output int order[4]);
    int remaining[$];
    int radix;
    remaining = '{0, 1, 2, 3};
    for (int position = 0; position < 4; position++) begin
      radix = 1;
      for (int k = 1; k < 4 - position; k++) begin
        radix *= k;
      end
      order[position] = remaining[number / radix];
      remaining.delete(number / radix);
      number = number % radix;
    end
  endfunction

  task automatic set_reset(int index, logic value);
    case (index)
      0: div_rst_n = value;
      1: wrst_n    = value;
      2: lrst_n    = value;
      default: hresetn = value;
    endcase
  endtask

  string reset_names[4] = '{"div_rst_n", "wrst_n", "lrst_n", "hresetn"};

  initial begin
    int    order[4];
    int    number;
    int    gap;
    int    failures;
    string label;

    errors = 0;
    div_rst_n = 1'b0;
    wrst_n    = 1'b0;
    lrst_n    = 1'b0;
    hresetn   = 1'b0;

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "together";
    end
    wait_cycles(HOLD_CYCLES);

    if (case_name == "together") begin
      div_rst_n = 1'b1;
      wrst_n    = 1'b1;
      lrst_n    = 1'b1;
      hresetn   = 1'b1;
      check_window();
      report("together: all four resets released at one edge", errors);

    end else if (case_name == "order") begin
      if (!$value$plusargs("order=%d", number) || number < 0 || number > 23) begin
        $fatal(1, "order case needs +order=0 to 23");
      end
      permutation(number, order);
      gap = 3 + number % 4;
      label = $sformatf("order %0d:", number);
      for (int position = 0; position < 4; position++) begin
        set_reset(order[position], 1'b1);
        label = {label, " ", reset_names[order[position]]};
        if (position < 3) begin
          wait_cycles(gap);
        end
      end
      check_window();
      report($sformatf("%s, %0d wclk cycles apart", label, gap), errors);

    end else if (case_name == "div_pulse" || case_name == "div_single") begin
      div_rst_n = 1'b1;
      wrst_n    = 1'b1;
      lrst_n    = 1'b1;
      hresetn   = 1'b1;
      check_window();
      report("div_rst_n pulse: first release", errors);

      // One pulse at each phase of the divider. hclk_out first rises at the
      // third wclk edge after a release, and every fourth edge from there.
      for (int offset = 0; offset < 4; offset++) begin
        failures = errors;
        wait_cycles(1);
        while ((cycle + 1 - div_high_edge - 3) % 4 != offset) begin
          wait_cycles(1);
        end
        div_rst_n = 1'b0;
        wait_cycles(case_name == "div_pulse" ? PULSE_CYCLES : 1);
        div_rst_n = 1'b1;
        check_window();
        report($sformatf("%s: div_rst_n low for %0d wclk cycles, sampled low %0d wclk edges after an hclk_out edge (wclk edge %0d)",
               case_name, case_name == "div_pulse" ? PULSE_CYCLES : 1, offset, div_low_edge),
               errors - failures);
      end

    end else begin
      $fatal(1, "unknown case %s", case_name);
    end

    // clock periods over the whole run
    $display("shortest lclk_out period %0.3f ns (%0.2f wclk), hclk_out %0.3f ns (%0.2f wclk)",
             lclk_min_ps / 1000.0, real'(lclk_min_ps) / WCLK_PERIOD_PS,
             hclk_min_ps / 1000.0, real'(hclk_min_ps) / WCLK_PERIOD_PS);
    if (lclk_min_ps < 2 * WCLK_PERIOD_PS) begin
      fail("lclk_out", $sformatf("shortest period %0.3f ns, at least two wclk periods expected", lclk_min_ps / 1000.0));
    end
    if (hclk_min_ps < 4 * WCLK_PERIOD_PS) begin
      fail("hclk_out", $sformatf("shortest period %0.3f ns, at least four wclk periods expected",
           hclk_min_ps / 1000.0));
    end
    if (hrdata_unknown) begin
      $display("NOTE hrdata unknown after reset (no read is made)");
    end

    report($sformatf("case %s", case_name), errors);
    if (errors == 0) begin
      $display("FOURSTATE PASS");
      $finish;
    end else begin
      $display("FOURSTATE FAIL");
      $fatal(1, "%0d errors", errors);
    end
  end

  // WATCHDOG
  initial begin
    #(200us);
    $display("FOURSTATE FAIL");
    $fatal(1, "watchdog");
  end

endmodule
