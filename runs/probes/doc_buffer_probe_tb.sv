`timescale 1ns/1ps

// Probe of the expected buffer's throttle count and the cycle in which a word is freed.
module buffer_probe_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        running = 1'b0;
  logic        free_enable = 1'b0;
  logic        consume = 1'b0;
  logic        feed_valid = 1'b0;
  logic        feed_ready;
  logic        start_ready;
  logic        head_valid;
  logic [15:0] head_expected;
  logic [15:0] head_care;
  logic [19:0] head_index;

  chan_pattern_buf dut (
    .clk (clk), .rst_n (rst_n), .running (running), .free_enable (free_enable),
    .restart (1'b0), .consume (consume), .pattern_words (19'd0), .feed_data (64'd0),
    .feed_valid (feed_valid), .feed_ready (feed_ready), .start_ready (start_ready),
    .head_valid (head_valid), .head_expected (head_expected), .head_care (head_care),
    .head_index (head_index)
  );

  always #5 clk = ~clk;

  // Inputs change at the falling edge, and cycle c begins at rising edge c.
  longint cycle = 0;
  always @(posedge clk) cycle++;

  initial begin
    longint taken;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    running = 1'b1;

    // FILL
    // A slice is sent only in a cycle in which feed_ready is high, with no delay.
    repeat (600) begin
      @(negedge clk);
      feed_valid = feed_ready;
    end
    @(negedge clk);
    feed_valid = 1'b0;
    repeat (4) @(negedge clk);
    $display("PROBE fill with no delay stops at %0d words held, feed_ready %b", dut.written, feed_ready);

    // FREE
    // The compare takes half-words 0 and 1 of word 0 in two cycles in a row.
    free_enable = 1'b1;
    consume = 1'b1;
    @(negedge clk);
    taken = cycle;
    @(negedge clk);
    consume = 1'b0;
    while (!feed_ready) @(negedge clk);
    $display("PROBE feed_ready high from cycle %0d, the high half-word taken in cycle %0d (c+%0d), lead %0d",
             cycle, taken, cycle - taken, dut.lead);
    $display("PROBE END");
    $finish;
  end

endmodule
