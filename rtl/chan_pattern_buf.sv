// Expected and care buffers with feed throttle and half-word prefetch.
module chan_pattern_buf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        running,        // low empties the buffer, discards slices, holds ready high
  input  logic        free_enable,    // compare running, words behind it are free
  input  logic        restart,        // prefetch starts again from word 0
  input  logic        consume,        // head half-word taken this cycle
  input  logic [18:0] pattern_words,
  input  logic [63:0] feed_data,
  input  logic        feed_valid,
  output logic        feed_ready,
  output logic        start_ready,    // enough words for the search, word 0 prefetched
  output logic        head_valid,
  output logic [15:0] head_expected,
  output logic [15:0] head_care,
  output logic [19:0] head_index      // half-word index of the head
);

  localparam int Words = 512;

  // Word counters run modulo 2^19. Differences stay far below 2^18, so the
  // sign of a difference orders two counters.
  function automatic logic is_behind(input logic [18:0] a, input logic [18:0] b);
    return 19'(a - b) >= 19'h40000;
  endfunction

  logic [18:0] written;
  logic [19:0] half_index;
  logic [18:0] read_word;
  logic        issued;
  logic [18:0] issued_word;
  logic        slot_valid;
  logic [18:0] slot_word;
  logic        current_valid;
  logic [18:0] current_word;
  logic [31:0] current_expected;
  logic [31:0] current_care;
  logic [31:0] read_expected;
  logic [31:0] read_care;
  logic [31:0] macro_expected;
  logic [31:0] macro_care;

  // OCCUPANCY AND THROTTLE
  logic [19:0] half_next;
  logic [18:0] word_next;
  logic [18:0] freed;
  logic [18:0] occupancy;
  logic [18:0] occupancy_next;
  logic        full;
  logic        write;

  assign half_next      = half_index + {19'd0, consume};
  assign word_next      = half_next[19:1];
  assign freed          = free_enable ? half_index[19:1] : 19'd0;
  assign occupancy      = is_behind(written, freed) ? 19'd0 : written - freed;
  assign full           = occupancy >= 19'(Words);
  assign write          = running && feed_valid && !full;
  assign occupancy_next = is_behind(written + {18'd0, write}, free_enable ? word_next : 19'd0)
                          ? 19'd0
                          : written + {18'd0, write} - (free_enable ? word_next : 19'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_ready <= 1'b0;
    end else begin
      feed_ready <= !running || (occupancy_next <= 19'(Words - 4));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      written <= 19'd0;
    end else if (write) begin
      written <= written + 19'd1;
    end
  end

  // MEMORIES
  logic        read_enable;
  logic [18:0] read_target;

  sram_2p_512x32 u_expected_buf (
    .clk          (clk),
    .write_enable (write),
    .write_addr   (written[8:0]),
    .write_data   (feed_data[31:0]),
    .read_enable  (read_enable),
    .read_addr    (read_target[8:0]),
    .read_data    (macro_expected)
  );

  sram_2p_512x32 u_care_buf (
    .clk          (clk),
    .write_enable (write),
    .write_addr   (written[8:0]),
    .write_data   (feed_data[63:32]),
    .read_enable  (read_enable),
    .read_addr    (read_target[8:0]),
    .read_data    (macro_care)
  );

  always_ff @(posedge clk) begin
    read_expected <= macro_expected;
    read_care     <= macro_care;
  end

  // PREFETCH
  // One read is in flight at most, and it is issued only when the read slot
  // will be empty by the time its data lands there.
  logic current_keep;
  logic slot_usable;
  logic slot_moves;
  logic slot_free;
  logic target_available;

  assign head_valid    = current_valid && (current_word == half_index[19:1]);
  assign head_expected = half_index[0] ? current_expected[31:16] : current_expected[15:0];
  assign head_care     = half_index[0] ? current_care[31:16] : current_care[15:0];
  assign head_index    = half_index;

  assign current_keep = current_valid && !is_behind(current_word, word_next);
  assign slot_usable  = slot_valid && !is_behind(slot_word, word_next);
  assign slot_moves   = slot_usable && !current_keep;
  assign slot_free    = !slot_valid || slot_moves || !slot_usable;

  assign read_target      = is_behind(read_word, half_index[19:1]) ? half_index[19:1] : read_word;
  assign target_available = is_behind(read_target, written)
                            && ((pattern_words == 19'd0) || (read_target < pattern_words));
  assign read_enable      = running && !restart && !issued && slot_free && target_available;

  always_ff @(posedge clk) begin
    if (!rst_n || !running || restart) begin
      half_index    <= 20'd0;
      read_word     <= 19'd0;
      issued        <= 1'b0;
      slot_valid    <= 1'b0;
      current_valid <= 1'b0;
    end else begin
      half_index    <= half_next;
      issued        <= read_enable;
      slot_valid    <= issued || (slot_valid && !slot_moves && slot_usable);
      current_valid <= current_keep || slot_moves;
      if (read_enable) begin
        read_word <= read_target + 19'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      issued_word <= read_target;
    end
    if (issued) begin
      slot_word <= issued_word;
    end
    if (slot_moves) begin
      current_word     <= slot_word;
      current_expected <= read_expected;
      current_care     <= read_care;
    end
  end

  // START CONDITION
  logic enough_words;

  assign enough_words = (written >= 19'd8) || ((pattern_words != 19'd0) && (written >= pattern_words));
  assign start_ready  = enough_words && head_valid;

endmodule
