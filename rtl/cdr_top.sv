// Hamamelis-CDR top level: four channel partitions, clock leaves, feed, fail log and AHB slave.
module cdr_top (
  input  logic         wclk,
  input  logic         div_rst_n,
  input  logic         wrst_n,
  input  logic         lrst_n,
  input  logic         hresetn,
  input  logic [127:0] cmp_data,
  input  logic [3:0]   cmp_valid,
  input  logic [255:0] feed_data,
  input  logic [3:0]   feed_valid,
  output logic [3:0]   feed_ready,
  output logic [3:0]   flag_lock,
  output logic [3:0]   flag_pass,
  output logic [3:0]   flag_fail,
  output logic         lclk_out,
  output logic         hclk_out,
  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  // CLOCKS
  logic       lclk_enable;
  logic       hclk_enable;
  logic       lclk_hold;
  logic       hclk_hold;
  logic       lclk_edge;
  logic       hclk_edge;
  logic       divider_reset_n;
  logic [15:0] chan_scan_in;
  logic [15:0] chan_scan_out;
  logic [3:0] chan_wclk;
  logic [3:0] chan_lclk;
  logic [3:0] chan_hclk;
  logic       log_lclk;
  logic       ahb_wclk;
  logic       ahb_hclk;

  // Every leaf has all three gates, so that the leaves match in delay. These
  // three outputs have no load at the top.
  /* verilator lint_off UNUSEDSIGNAL */
  logic       log_wclk;
  logic       log_hclk;
  logic       ahb_lclk;
  /* verilator lint_on UNUSEDSIGNAL */

  top_clock_hub u_hub (
    .wclk            (wclk),
    .divider_reset_n (divider_reset_n),
    .lclk_enable     (lclk_enable),
    .hclk_enable     (hclk_enable),
    .lclk_hold       (lclk_hold),
    .hclk_hold       (hclk_hold),
    .lclk_edge       (lclk_edge),
    .hclk_edge       (hclk_edge)
  );

  top_clock_leaf u_leaf0 (
    .wclk            (wclk),
    .test_mode       (test_mode),
    .divider_reset_n (divider_reset_n),
    .lclk_enable     (lclk_enable),
    .hclk_enable     (hclk_enable),
    .leaf_wclk       (chan_wclk[0]),
    .leaf_lclk       (chan_lclk[0]),
    .leaf_hclk       (chan_hclk[0])
  );

  top_clock_leaf u_leaf1 (
    .wclk            (wclk),
    .test_mode       (test_mode),
    .divider_reset_n (divider_reset_n),
    .lclk_enable     (lclk_enable),
    .hclk_enable     (hclk_enable),
    .leaf_wclk       (chan_wclk[1]),
    .leaf_lclk       (chan_lclk[1]),
    .leaf_hclk       (chan_hclk[1])
  );

  top_clock_leaf u_leaf2 (
    .wclk            (wclk),
    .test_mode       (test_mode),
    .divider_reset_n (divider_reset_n),
    .lclk_enable     (lclk_enable),
    .hclk_enable     (hclk_enable),
    .leaf_wclk       (chan_wclk[2]),
    .leaf_lclk       (chan_lclk[2]),
    .leaf_hclk       (chan_hclk[2])
  );

  top_clock_leaf u_leaf3 (
    .wclk            (wclk),
    .test_mode       (test_mode),
    .divider_reset_n (divider_reset_n),
    .lclk_enable     (lclk_enable),
    .hclk_enable     (hclk_enable),
    .leaf_wclk       (chan_wclk[3]),
    .leaf_lclk       (chan_lclk[3]),
    .leaf_hclk       (chan_hclk[3])
  );

  top_clock_leaf u_leaf_log (
    .wclk            (wclk),
    .test_mode       (test_mode),
    .divider_reset_n (divider_reset_n),
    .lclk_enable     (lclk_enable),
    .hclk_enable     (hclk_enable),
    .leaf_wclk       (log_wclk),
    .leaf_lclk       (log_lclk),
    .leaf_hclk       (log_hclk)
  );

  top_clock_leaf u_leaf_ahb (
    .wclk            (wclk),
    .test_mode       (test_mode),
    .divider_reset_n (divider_reset_n),
    .lclk_enable     (lclk_enable),
    .hclk_enable     (hclk_enable),
    .leaf_wclk       (ahb_wclk),
    .leaf_lclk       (ahb_lclk),
    .leaf_hclk       (ahb_hclk)
  );

  assign lclk_out = log_lclk;
  assign hclk_out = ahb_hclk;

  // RESETS
  logic [3:0] chan_wrst_n;
  logic [3:0] chan_lrst_n;
  logic [3:0] chan_hrst_n;
  logic       log_lrst_n;
  logic       ahb_hrst_n;
  logic [3:0] feed_ready_block;
  logic       hready_block;
  logic       lrst_port_n;
  logic       hrst_port_n;

  top_resets u_resets (
    .chan_wclk        (chan_wclk),
    .chan_lclk        (chan_lclk),
    .chan_hclk        (chan_hclk),
    .log_lclk         (log_lclk),
    .ahb_wclk         (ahb_wclk),
    .ahb_hclk         (ahb_hclk),
    .div_rst_n        (div_rst_n),
    .wrst_n           (wrst_n),
    .lrst_n           (lrst_n),
    .hresetn          (hresetn),
    .lclk_hold        (lclk_hold),
    .hclk_hold        (hclk_hold),
    .lclk_edge        (lclk_edge),
    .hclk_edge        (hclk_edge),
    .divider_reset_n  (divider_reset_n),
    .chan_wrst_n      (chan_wrst_n),
    .chan_lrst_n      (chan_lrst_n),
    .chan_hrst_n      (chan_hrst_n),
    .log_lrst_n       (log_lrst_n),
    .ahb_hrst_n       (ahb_hrst_n),
    .lrst_port_n      (lrst_port_n),
    .hrst_port_n      (hrst_port_n),
    .feed_ready_block (feed_ready_block),
    .hready_block     (hready_block)
  );

  // PARTITION SIGNALS
  logic [255:0] chan_feed_data;
  logic [3:0]   chan_feed_valid;
  logic [3:0]   chan_feed_ready;
  logic [3:0]   chan_flag_lock;
  logic [3:0]   chan_flag_pass;
  logic [3:0]   chan_flag_fail;
  logic [3:0]   fail_valid;
  logic [287:0] fail_data;
  logic [3:0]   fail_ready;
  logic [3:0]   reg_sel;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [3:0]   reg_ready;
  logic [3:0]   reg_error;
  logic [127:0] reg_rdata;
  logic [31:0]  timestamp;
  logic [3:0]   record_valid;
  logic [415:0] record_data;
  logic [3:0]   record_take;
  logic [3:0]   log_select;

  // CHANNEL 0
  cdr_chan u_chan0 (
    .wclk       (chan_wclk[0]),
    .lclk       (chan_lclk[0]),
    .hclk       (chan_hclk[0]),
    .wrst_n     (chan_wrst_n[0]),
    .lrst_n     (chan_lrst_n[0]),
    .hrst_n     (chan_hrst_n[0]),
    .cmp_data   (cmp_data[31:0]),
    .cmp_valid  (cmp_valid[0]),
    .feed_data  (chan_feed_data[63:0]),
    .feed_valid (chan_feed_valid[0]),
    .feed_ready (chan_feed_ready[0]),
    .flag_lock  (chan_flag_lock[0]),
    .flag_pass  (chan_flag_pass[0]),
    .flag_fail  (chan_flag_fail[0]),
    .fail_valid (fail_valid[0]),
    .fail_data  (fail_data[71:0]),
    .fail_ready (fail_ready[0]),
    .reg_sel    (reg_sel[0]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ready  (reg_ready[0]),
    .reg_error  (reg_error[0]),
    .reg_rdata  (reg_rdata[31:0]),
    .scan_in    (chan_scan_in[3:0]),
    .scan_out   (chan_scan_out[3:0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

  top_feed_slice u_feed0 (
    .clk             (chan_lclk[0]),
    .rst_n           (chan_lrst_n[0]),
    .port_rst_n      (lrst_port_n),
    .ready_block     (feed_ready_block[0]),
    .feed_data       (feed_data[63:0]),
    .feed_valid      (feed_valid[0]),
    .feed_ready      (feed_ready[0]),
    .chan_feed_data  (chan_feed_data[63:0]),
    .chan_feed_valid (chan_feed_valid[0]),
    .chan_feed_ready (chan_feed_ready[0]),
    .chan_flag_lock  (chan_flag_lock[0]),
    .chan_flag_pass  (chan_flag_pass[0]),
    .chan_flag_fail  (chan_flag_fail[0]),
    .flag_lock       (flag_lock[0]),
    .flag_pass       (flag_pass[0]),
    .flag_fail       (flag_fail[0])
  );

  top_fail_queue u_queue0 (
    .clk          (chan_lclk[0]),
    .rst_n        (chan_lrst_n[0]),
    .scan_en      (scan_en),
    .select       (log_select[0]),
    .fail_valid   (fail_valid[0]),
    .fail_data    (fail_data[71:0]),
    .fail_ready   (fail_ready[0]),
    .timestamp    (timestamp),
    .record_valid (record_valid[0]),
    .record_data  (record_data[103:0]),
    .record_take  (record_take[0])
  );

  // CHANNEL 1
  cdr_chan u_chan1 (
    .wclk       (chan_wclk[1]),
    .lclk       (chan_lclk[1]),
    .hclk       (chan_hclk[1]),
    .wrst_n     (chan_wrst_n[1]),
    .lrst_n     (chan_lrst_n[1]),
    .hrst_n     (chan_hrst_n[1]),
    .cmp_data   (cmp_data[63:32]),
    .cmp_valid  (cmp_valid[1]),
    .feed_data  (chan_feed_data[127:64]),
    .feed_valid (chan_feed_valid[1]),
    .feed_ready (chan_feed_ready[1]),
    .flag_lock  (chan_flag_lock[1]),
    .flag_pass  (chan_flag_pass[1]),
    .flag_fail  (chan_flag_fail[1]),
    .fail_valid (fail_valid[1]),
    .fail_data  (fail_data[143:72]),
    .fail_ready (fail_ready[1]),
    .reg_sel    (reg_sel[1]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ready  (reg_ready[1]),
    .reg_error  (reg_error[1]),
    .reg_rdata  (reg_rdata[63:32]),
    .scan_in    (chan_scan_in[7:4]),
    .scan_out   (chan_scan_out[7:4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

  top_feed_slice u_feed1 (
    .clk             (chan_lclk[1]),
    .rst_n           (chan_lrst_n[1]),
    .port_rst_n      (lrst_port_n),
    .ready_block     (feed_ready_block[1]),
    .feed_data       (feed_data[127:64]),
    .feed_valid      (feed_valid[1]),
    .feed_ready      (feed_ready[1]),
    .chan_feed_data  (chan_feed_data[127:64]),
    .chan_feed_valid (chan_feed_valid[1]),
    .chan_feed_ready (chan_feed_ready[1]),
    .chan_flag_lock  (chan_flag_lock[1]),
    .chan_flag_pass  (chan_flag_pass[1]),
    .chan_flag_fail  (chan_flag_fail[1]),
    .flag_lock       (flag_lock[1]),
    .flag_pass       (flag_pass[1]),
    .flag_fail       (flag_fail[1])
  );

  top_fail_queue u_queue1 (
    .clk          (chan_lclk[1]),
    .rst_n        (chan_lrst_n[1]),
    .scan_en      (scan_en),
    .select       (log_select[1]),
    .fail_valid   (fail_valid[1]),
    .fail_data    (fail_data[143:72]),
    .fail_ready   (fail_ready[1]),
    .timestamp    (timestamp),
    .record_valid (record_valid[1]),
    .record_data  (record_data[207:104]),
    .record_take  (record_take[1])
  );

  // CHANNEL 2
  cdr_chan u_chan2 (
    .wclk       (chan_wclk[2]),
    .lclk       (chan_lclk[2]),
    .hclk       (chan_hclk[2]),
    .wrst_n     (chan_wrst_n[2]),
    .lrst_n     (chan_lrst_n[2]),
    .hrst_n     (chan_hrst_n[2]),
    .cmp_data   (cmp_data[95:64]),
    .cmp_valid  (cmp_valid[2]),
    .feed_data  (chan_feed_data[191:128]),
    .feed_valid (chan_feed_valid[2]),
    .feed_ready (chan_feed_ready[2]),
    .flag_lock  (chan_flag_lock[2]),
    .flag_pass  (chan_flag_pass[2]),
    .flag_fail  (chan_flag_fail[2]),
    .fail_valid (fail_valid[2]),
    .fail_data  (fail_data[215:144]),
    .fail_ready (fail_ready[2]),
    .reg_sel    (reg_sel[2]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ready  (reg_ready[2]),
    .reg_error  (reg_error[2]),
    .reg_rdata  (reg_rdata[95:64]),
    .scan_in    (chan_scan_in[11:8]),
    .scan_out   (chan_scan_out[11:8]),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

  top_feed_slice u_feed2 (
    .clk             (chan_lclk[2]),
    .rst_n           (chan_lrst_n[2]),
    .port_rst_n      (lrst_port_n),
    .ready_block     (feed_ready_block[2]),
    .feed_data       (feed_data[191:128]),
    .feed_valid      (feed_valid[2]),
    .feed_ready      (feed_ready[2]),
    .chan_feed_data  (chan_feed_data[191:128]),
    .chan_feed_valid (chan_feed_valid[2]),
    .chan_feed_ready (chan_feed_ready[2]),
    .chan_flag_lock  (chan_flag_lock[2]),
    .chan_flag_pass  (chan_flag_pass[2]),
    .chan_flag_fail  (chan_flag_fail[2]),
    .flag_lock       (flag_lock[2]),
    .flag_pass       (flag_pass[2]),
    .flag_fail       (flag_fail[2])
  );

  top_fail_queue u_queue2 (
    .clk          (chan_lclk[2]),
    .rst_n        (chan_lrst_n[2]),
    .scan_en      (scan_en),
    .select       (log_select[2]),
    .fail_valid   (fail_valid[2]),
    .fail_data    (fail_data[215:144]),
    .fail_ready   (fail_ready[2]),
    .timestamp    (timestamp),
    .record_valid (record_valid[2]),
    .record_data  (record_data[311:208]),
    .record_take  (record_take[2])
  );

  // CHANNEL 3
  cdr_chan u_chan3 (
    .wclk       (chan_wclk[3]),
    .lclk       (chan_lclk[3]),
    .hclk       (chan_hclk[3]),
    .wrst_n     (chan_wrst_n[3]),
    .lrst_n     (chan_lrst_n[3]),
    .hrst_n     (chan_hrst_n[3]),
    .cmp_data   (cmp_data[127:96]),
    .cmp_valid  (cmp_valid[3]),
    .feed_data  (chan_feed_data[255:192]),
    .feed_valid (chan_feed_valid[3]),
    .feed_ready (chan_feed_ready[3]),
    .flag_lock  (chan_flag_lock[3]),
    .flag_pass  (chan_flag_pass[3]),
    .flag_fail  (chan_flag_fail[3]),
    .fail_valid (fail_valid[3]),
    .fail_data  (fail_data[287:216]),
    .fail_ready (fail_ready[3]),
    .reg_sel    (reg_sel[3]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ready  (reg_ready[3]),
    .reg_error  (reg_error[3]),
    .reg_rdata  (reg_rdata[127:96]),
    .scan_in    (chan_scan_in[15:12]),
    .scan_out   (chan_scan_out[15:12]),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

  top_feed_slice u_feed3 (
    .clk             (chan_lclk[3]),
    .rst_n           (chan_lrst_n[3]),
    .port_rst_n      (lrst_port_n),
    .ready_block     (feed_ready_block[3]),
    .feed_data       (feed_data[255:192]),
    .feed_valid      (feed_valid[3]),
    .feed_ready      (feed_ready[3]),
    .chan_feed_data  (chan_feed_data[255:192]),
    .chan_feed_valid (chan_feed_valid[3]),
    .chan_feed_ready (chan_feed_ready[3]),
    .chan_flag_lock  (chan_flag_lock[3]),
    .chan_flag_pass  (chan_flag_pass[3]),
    .chan_flag_fail  (chan_flag_fail[3]),
    .flag_lock       (flag_lock[3]),
    .flag_pass       (flag_pass[3]),
    .flag_fail       (flag_fail[3])
  );

  top_fail_queue u_queue3 (
    .clk          (chan_lclk[3]),
    .rst_n        (chan_lrst_n[3]),
    .scan_en      (scan_en),
    .select       (log_select[3]),
    .fail_valid   (fail_valid[3]),
    .fail_data    (fail_data[287:216]),
    .fail_ready   (fail_ready[3]),
    .timestamp    (timestamp),
    .record_valid (record_valid[3]),
    .record_data  (record_data[415:312]),
    .record_take  (record_take[3])
  );

  // FAIL LOG
  logic        log_enable;
  logic        log_request;
  logic        log_clear;
  logic [10:0] log_address;
  logic        log_acknowledge;
  logic        log_error;
  logic [31:0] log_rdata;
  logic [9:0]  log_count;
  logic [31:0] log_lost;
  logic        log_full;

  top_fail_log u_fail_log (
    .clk             (log_lclk),
    .rst_n           (log_lrst_n),
    .record_valid    (record_valid),
    .record_data     (record_data),
    .record_take     (record_take),
    .log_enable      (log_enable),
    .log_request     (log_request),
    .log_clear       (log_clear),
    .log_address     (log_address),
    .log_acknowledge (log_acknowledge),
    .log_error       (log_error),
    .log_rdata       (log_rdata),
    .log_count       (log_count),
    .log_lost        (log_lost),
    .timestamp       (timestamp),
    .log_full        (log_full)
  );

  // AHB SLAVE
  top_ahb u_ahb (
    .clk             (ahb_hclk),
    .rst_n           (ahb_hrst_n),
    .port_rst_n      (hrst_port_n),
    .ready_block     (hready_block),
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

  // SCAN
  // The partitions' chains pass AND gates with scan_en on the way in and out.
  // Functional mode holds scan_en low, so it times no path across the top to or
  // from a partition's chain. Chains 16 to 19 are the top's own and are
  // stitched, and gated the same way, after placement.
  assign chan_scan_in = scan_in[15:0] & {16{scan_en}};
  assign scan_out[15:0] = chan_scan_out & {16{scan_en}};
  assign scan_out[19:16] = 4'd0;

endmodule
