// Replays a stimulus file into the aligner and logs its outputs every cycle.
module tb_align;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        run = 1'b0;
  logic [16:0] bits = '0;
  logic [4:0]  bit_count = '0;
  logic        locked = 1'b0;
  logic [7:0]  min_care = 8'd32;
  logic [19:0] align_timeout = 20'h10000;
  logic [18:0] pattern_words = '0;
  logic [63:0] feed_data = '0;
  logic        feed_valid = 1'b0;

  logic        feed_ready;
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

  chan_aligner #(
    .ALIGN_OFFSETS (`ALIGN_OFFSETS)
  ) dut (.*);

  always #5 clk = ~clk;

  int    stimulus;
  int    log;
  int    items;
  int    cycle;
  string stimulus_name;
  string log_name;
  logic [31:0] value_run;
  logic [31:0] value_bits;
  logic [31:0] value_count;
  logic [31:0] value_locked;
  logic [31:0] value_valid;
  logic [63:0] value_data;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_name)) $fatal(1, "no stimulus");
    if (!$value$plusargs("log=%s", log_name)) $fatal(1, "no log");
    void'($value$plusargs("min_care=%d", min_care));
    void'($value$plusargs("align_timeout=%d", align_timeout));
    void'($value$plusargs("pattern_words=%d", pattern_words));
    stimulus = $fopen(stimulus_name, "r");
    log = $fopen(log_name, "w");
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    cycle = 0;
    forever begin
      items = $fscanf(stimulus, "%h %h %h %h %h %h\n", value_run, value_bits, value_count,
                      value_locked, value_valid, value_data);
      if (items != 6) break;
      run        = value_run[0];
      bits       = value_bits[16:0];
      bit_count  = value_count[4:0];
      locked     = value_locked[0];
      feed_valid = value_valid[0];
      feed_data  = value_data;
      #1;
      $fwrite(log, "%0h %0h %0h %0h %0h %0h %0h %0h %0h %0h %0h %0h %0h %0h\n",
              feed_ready, pair_valid, pair_received, pair_expected, pair_care, pair_index,
              searching, aligned, done, timed_out, overflow, underflow, starve, align_offset);
      @(posedge clk);
      #1;
      cycle++;
    end
    $fclose(log);
    $display("replayed %0d cycles", cycle);
    $finish;
  end

endmodule
