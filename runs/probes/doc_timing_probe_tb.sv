`timescale 1ps/1ps

// Probe of the port and register timing that the interface note gives.
module probe_tb;

  logic         wclk = 1'b0;
  logic         div_rst_n = 1'b0;
  logic         wrst_n = 1'b0;
  logic         lrst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic [127:0] cmp_data = '0;
  logic [3:0]   cmp_valid = '0;
  logic [255:0] feed_data = '0;
  logic [3:0]   feed_valid = '0;
  logic [3:0]   feed_ready;
  logic [3:0]   flag_lock;
  logic [3:0]   flag_pass;
  logic [3:0]   flag_fail;
  logic         lclk_out;
  logic         hclk_out;
  logic         hsel = 1'b0;
  logic [15:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic [19:0]  scan_out;

  cdr_top dut (
    .wclk (wclk), .div_rst_n (div_rst_n), .wrst_n (wrst_n), .lrst_n (lrst_n), .hresetn (hresetn),
    .cmp_data (cmp_data), .cmp_valid (cmp_valid), .feed_data (feed_data), .feed_valid (feed_valid),
    .feed_ready (feed_ready), .flag_lock (flag_lock), .flag_pass (flag_pass), .flag_fail (flag_fail),
    .lclk_out (lclk_out), .hclk_out (hclk_out), .hsel (hsel), .haddr (haddr), .htrans (htrans),
    .hwrite (hwrite), .hsize (hsize), .hwdata (hwdata), .hready (hreadyout), .hrdata (hrdata),
    .hreadyout (hreadyout), .hresp (hresp), .scan_in (20'd0), .scan_out (scan_out), .scan_en (1'b0),
    .test_mode (1'b0)
  );

  always #2857 wclk = ~wclk;

  // EDGE COUNTS
  // At a wclk falling edge, wc is the last wclk edge and lc the lclk edge that
  // began the current lclk cycle.
  longint wc = 0;
  longint lc = 0;
  always @(posedge wclk) wc++;
  always @(posedge lclk_out) lc++;

  // FORCED PROBES
  // Forced values change at a wclk falling edge. Changed at an lclk edge, they
  // would race the partitions' own gated lclk, whose edge is a different net.
  logic [31:0] slips_probe = '0;
  logic        stop_probe = 1'b0;
  logic        lock_probe = 1'b0;
  always @(negedge wclk) slips_probe = 32'(lc);

  initial begin
    force dut.u_chan2.slips = slips_probe;
    force dut.u_chan2.cap_stopped = stop_probe;
    force dut.u_chan3.lock_flag = lock_probe;
  end

  // INPUTS
  // Channel 3 gets no valid word, so that only the forced state bit raises its flag.
  always @(negedge wclk) begin
    cmp_valid <= 4'h7;
    cmp_data <= {4{32'hF0F0_F0F0 ^ 32'(wc)}};
    if (dut.u_hub.lclk_edge) begin
      feed_valid <= 4'hF;
      for (int n = 0; n < 4; n++)
        feed_data[64 * n +: 64] <= {32'd0, 32'(lc + 1)};
    end
  end

  task automatic to_hclk_end();
    do @(negedge wclk); while (!dut.u_hub.hclk_edge);
  endtask

  task automatic to_lclk_end();
    do @(negedge wclk); while (!dut.u_hub.lclk_edge);
  endtask

  // AHB MASTER
  // a_edge ends the address phase and e_edge the data phase, in lclk edges.
  task automatic ahb(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                     output logic [31:0] rdata, output bit error, output longint a_edge,
                     output longint e_edge, output int waits);
    to_hclk_end();
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    while (!hreadyout) to_hclk_end();
    a_edge = lc + 1;
    @(posedge wclk);
    #500;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = wdata;
    waits = 0;
    forever begin
      to_hclk_end();
      if (hreadyout) begin
        rdata = hrdata;
        error = hresp;
        e_edge = lc + 1;
        break;
      end
      waits++;
    end
    @(posedge wclk);
    #500;
  endtask

  function automatic logic [15:0] channel(input int c, input int a);
    return 16'h1000 + 16'(c * 'h400) + 16'(4 * a);
  endfunction

  // MONITORS
  longint run_edge [4];
  longint first_tag [4];
  bit     watch_run [4];
  bit     watch_tag [4];
  longint reg_sel_edge;
  longint reg_ready_edge;
  longint pin_sel_edge;
  longint log_port_edge;
  longint clear_port_edge;
  longint flag_edge;
  bit     watch_sel;
  bit     watch_ready;
  bit     watch_pin;
  bit     watch_log;
  bit     watch_clear;
  bit     watch_flag;

  always @(negedge wclk) begin
    if (watch_run[0] && dut.u_chan0.u_regs.run) begin run_edge[0] = lc; watch_run[0] = 0; end
    if (watch_run[1] && dut.u_chan1.u_regs.run) begin run_edge[1] = lc; watch_run[1] = 0; end
    if (watch_tag[0] && dut.u_chan0.u_aligner.u_pattern_buf.write) begin
      first_tag[0] = longint'(dut.u_chan0.u_aligner.u_pattern_buf.feed_data[31:0]);
      watch_tag[0] = 0;
    end
    if (watch_tag[1] && dut.u_chan1.u_aligner.u_pattern_buf.write) begin
      first_tag[1] = longint'(dut.u_chan1.u_aligner.u_pattern_buf.feed_data[31:0]);
      watch_tag[1] = 0;
    end
    if (watch_sel && dut.u_chan2.reg_sel) begin reg_sel_edge = lc; watch_sel = 0; end
    if (watch_ready && dut.u_chan2.reg_ready) begin reg_ready_edge = lc; watch_ready = 0; end
    if (watch_pin && dut.u_chan2.reg_sel_pin) begin pin_sel_edge = lc; watch_pin = 0; end
    if (watch_log && dut.u_fail_log.read_start) begin log_port_edge = lc; watch_log = 0; end
    if (watch_clear && dut.u_fail_log.clear_start) begin clear_port_edge = lc; watch_clear = 0; end
    if (watch_flag && flag_lock[3]) begin flag_edge = lc; watch_flag = 0; end
  end

  // WRST_N WATCH
  // pair_taken[X] is the pair valid that the loop of channel 0 takes at lclk edge X,
  // counted in wclk edges. That pair holds the words of port edges X - 3 and X - 2.
  bit     pair_taken [longint];
  longint last_lc = 0;

  always @(negedge wclk) begin
    if (lc != last_lc) begin
      pair_taken[wc] = dut.u_chan0.u_recovery.u_loop.pair_valid;
      last_lc = lc;
    end
  end

  task automatic wrst_probe(input int low_edges, input int phase);
    longint first_low;
    longint last_low;
    int     wrong;
    longint first_bad;
    longint last_bad;
    // settle, then line up the first low edge with the wanted lclk phase
    repeat (20) @(negedge wclk);
    while (dut.u_hub.lclk_edge != phase[0]) @(negedge wclk);
    pair_taken.delete();
    wrst_n = 1'b0;
    first_low = wc + 1;
    repeat (low_edges) @(negedge wclk);
    wrst_n = 1'b1;
    last_low = first_low + low_edges - 1;
    repeat (30) @(negedge wclk);
    wrong = 0;
    first_bad = -1;
    last_bad = -1;
    foreach (pair_taken[x]) begin
      bit early_bad = (x - 3 >= first_low + 2) && (x - 3 <= last_low + 3);
      bit late_bad = (x - 2 >= first_low + 2) && (x - 2 <= last_low + 3);
      bit predicted = !(early_bad || late_bad);
      if (predicted != pair_taken[x]) wrong++;
      if (!pair_taken[x] && first_bad < 0) first_bad = x;
      if (!pair_taken[x]) last_bad = x;
    end
    $display("PROBE wrst_n low %0d edges, first low edge E0 %0s an lclk edge: invalid pairs taken at E0+(%0d) to E0+(%0d) (words E0+(%0d) to E0+(%0d)), %0d pairs differ from words E0+2 to E_last+3 invalid",
             low_edges, phase ? "at" : "one wclk edge after", first_bad - first_low, last_bad - first_low,
             first_bad - 3 - first_low, last_bad - 2 - first_low, wrong);
  endtask

  // DIV_RST_N WATCH
  longint lclk_rise_wc [$];
  always @(posedge lclk_out) lclk_rise_wc.push_back(wc);

  task automatic div_probe(input int low_edges, input int phase);
    longint first_low;
    longint first_high;
    longint last_before;
    longint first_after;
    longint stamps [$];
    longint edges_after;
    repeat (20) @(negedge wclk);
    while (dut.u_hub.lclk_edge != phase[0] || dut.u_hub.hclk_edge) @(negedge wclk);
    lclk_rise_wc.delete();
    div_rst_n = 1'b0;
    first_low = wc + 1;
    repeat (low_edges) @(negedge wclk);
    div_rst_n = 1'b1;
    first_high = wc + 1;
    edges_after = 0;
    while (edges_after < 8) begin
      longint seen = lc;
      @(negedge wclk);
      if (lc != seen && wc > first_high) begin
        edges_after++;
        stamps.push_back(longint'(dut.u_fail_log.timestamp));
      end
    end
    last_before = -1;
    first_after = -1;
    foreach (lclk_rise_wc[i]) begin
      if (lclk_rise_wc[i] >= first_low && lclk_rise_wc[i] < first_high) last_before = lclk_rise_wc[i];
      if (lclk_rise_wc[i] >= first_high && first_after < 0) first_after = lclk_rise_wc[i];
    end
    if (last_before < 0)
      $display("PROBE div_rst_n low %0d edges: no lclk_out rise from E0 to the release", low_edges);
    else
      $display("PROBE div_rst_n low %0d edges: last lclk_out rise at E0+(%0d)", low_edges, last_before - first_low);
    $display("PROBE div_rst_n low %0d edges: first lclk_out rise after the release at R0+(%0d), R0 the first edge that samples it high",
             low_edges, first_after - first_high);
    $display("PROBE div_rst_n low %0d edges: TIMESTAMP after lclk_out edges 1 to 8 after the release: %p", low_edges, stamps);
  endtask

  // RUN
  initial begin
    logic [31:0] data;
    bit          error;
    longint      a;
    longint      e;
    int          waits;
    longint      forced;

    repeat (8) @(negedge wclk);
    div_rst_n = 1'b1;
    repeat (4) @(negedge wclk);
    wrst_n = 1'b1;
    repeat (20) @(negedge wclk);
    lrst_n = 1'b1;
    repeat (20) @(negedge wclk);
    hresetn = 1'b1;
    repeat (40) @(negedge wclk);

    // ENABLE, without wait states
    watch_run[0] = 1;
    watch_tag[0] = 1;
    ahb(1'b1, channel(0, 0), 32'd1, data, error, a, e, waits);
    repeat (40) @(negedge wclk);
    $display("PROBE ENABLE write ch0: %0d wait states, run rises at E+(%0d), first slice written was accepted at E+(%0d)",
             waits, run_edge[0] - e, first_tag[0] - e);

    // ENABLE, held behind a posted write
    watch_run[1] = 1;
    watch_tag[1] = 1;
    ahb(1'b1, channel(0, 3), 32'd40, data, error, a, e, waits);
    ahb(1'b1, channel(1, 0), 32'd1, data, error, a, e, waits);
    repeat (40) @(negedge wclk);
    $display("PROBE ENABLE write ch1 held: %0d wait states, run rises at E+(%0d), first slice written was accepted at E+(%0d)",
             waits, run_edge[1] - e, first_tag[1] - e);

    // register read cycle
    watch_sel = 1;
    watch_ready = 1;
    watch_pin = 1;
    ahb(1'b0, channel(2, 'h11), 32'd0, data, error, a, e, waits);
    $display("PROBE SLIPS read ch2: %0d wait states, A = E+(%0d), reg_sel at the partition port from E+(%0d), reg_ready from E+(%0d), value of the lclk cycle from E+(%0d)",
             waits, a - e, reg_sel_edge - e, reg_ready_edge - e, longint'(data) - e);

    // CAP_DATA against the stop
    for (int x = 0; x <= 5; x++) begin
      stop_probe = 1'b0;
      repeat (30) @(negedge wclk);
      watch_pin = 1;
      fork
        ahb(1'b0, channel(2, 'h0F), 32'd0, data, error, a, e, waits);
        begin
          wait (!watch_pin);
          while (lc < pin_sel_edge + x) @(negedge wclk);
          stop_probe = 1'b1;
        end
      join
      $display("PROBE CAP_DATA read ch2, reg_sel taken by the pin register at R = E+(%0d), stop at R+(%0d): %s after %0d wait states",
               pin_sel_edge - e, x, error ? "ERROR" : "OKAY", waits);
    end
    stop_probe = 1'b0;

    // fail log read port
    watch_log = 1;
    ahb(1'b0, 16'h8000, 32'd0, data, error, a, e, waits);
    $display("PROBE log read: %0d wait states, A = E+(%0d), takes the port in the lclk cycle from E+(%0d)",
             waits, a - e, log_port_edge - e);
    watch_clear = 1;
    ahb(1'b1, 16'h0008, 32'hF3, data, error, a, e, waits);
    repeat (10) @(negedge wclk);
    $display("PROBE LOG_CTRL clear: %0d wait states, takes the port in the lclk cycle from E+(%0d)",
             waits, clear_port_edge - e);
    watch_log = 1;
    ahb(1'b1, 16'h0008, 32'hF3, data, error, a, e, waits);
    ahb(1'b0, 16'h8004, 32'd0, data, error, a, e, waits);
    $display("PROBE log read held behind the clear: %0d wait states, A = E+(%0d), takes the port in the lclk cycle from E+(%0d)",
             waits, a - e, log_port_edge - e);

    // flag against the state bit
    repeat (10) @(negedge wclk);
    watch_flag = 1;
    to_lclk_end();
    @(negedge wclk);
    begin
      forced = lc;
      lock_probe = 1'b1;
      repeat (20) @(negedge wclk);
      $display("PROBE flag_lock[3] rises at F+(%0d), F the lclk edge from which the state bit is high", flag_edge - forced);
    end
    ahb(1'b0, channel(3, 1), 32'd0, data, error, a, e, waits);
    $display("PROBE STATUS ch3 0x%03h", data);

    // wrst_n
    for (int k = 1; k <= 4; k++)
      for (int p = 0; p < 2; p++)
        wrst_probe(k, p);

    // div_rst_n
    div_probe(8, 0);
    div_probe(8, 1);

    $display("PROBE END");
    $finish;
  end

endmodule
