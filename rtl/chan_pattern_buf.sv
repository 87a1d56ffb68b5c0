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
  localparam logic signed [18:0] Capacity = 19'(Words);
  // After the count passes the limit, four more slices can still be written:
  // feed_ready passes this register, the pin register and the top's copy before
  // the top stops sending, and slices already sent pass two more registers.
  localparam logic signed [18:0] ReadyLimit = 19'(Words - 5);

  // Word counters run modulo 2^19. The sign of a difference orders two
  // counters while they are less than 2^18 apart, which a starve must not
  // outlast.
  function automatic logic is_behind(input logic [18:0] a, input logic [18:0] b);
    return 19'(a - b) >= 19'h40000;
  endfunction

  logic [18:0] written;
  logic [18:0] lead;             // written minus the head's word, negative while starved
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
  // Words held are the lead in the compare and the write count before it.
  // The throttle compares the registered count with the three limits that
  // a change of -1, 0 or +1 allows, so that no adder sits between the
  // elastic buffer's group decision and feed_ready.
  logic signed [18:0] held;
  logic               full;
  logic               write;
  logic               passed;
  logic               room_rise;
  logic               room_hold;
  logic               room_fall;
  logic               room;

  assign held   = free_enable ? $signed(lead) : $signed(written);
  assign full   = held >= Capacity;
  assign write  = running && feed_valid && !full;
  assign passed = consume && half_index[0];

  assign room_rise = held < ReadyLimit;
  assign room_hold = held <= ReadyLimit;
  assign room_fall = held <= ReadyLimit + 19'sd1;

  always_comb begin
    case ({write, free_enable && passed})
      2'b10:   room = room_rise;
      2'b01:   room = room_fall;
      default: room = room_hold;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_ready <= 1'b0;
    end else begin
      feed_ready <= !running || room;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      written <= 19'd0;
    end else if (write) begin
      written <= written + 19'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      lead <= 19'd0;
    end else if (restart) begin
      lead <= written + {18'd0, write};
    end else begin
      lead <= lead + {18'd0, write} - {18'd0, passed};
    end
  end

  // MEMORIES
  logic        read_enable;

  sram_2p_512x32 u_expected_buf (
    .clk          (clk),
    .write_enable (write),
    .write_addr   (written[8:0]),
    .write_data   (feed_data[31:0]),
    .read_enable  (read_enable),
    .read_addr    (read_word[8:0]),
    .read_data    (macro_expected)
  );

  sram_2p_512x32 u_care_buf (
    .clk          (clk),
    .write_enable (write),
    .write_addr   (written[8:0]),
    .write_data   (feed_data[63:32]),
    .read_enable  (read_enable),
    .read_addr    (read_word[8:0]),
    .read_data    (macro_care)
  );

  always_ff @(posedge clk) begin
    read_expected <= macro_expected;
    read_care     <= macro_care;
  end

  // PREFETCH
  // One read is in flight at most, and it is issued only when the read slot
  // will be empty by the time its data lands there. A half-word h taken while
  // the head lacks it moves the next read on to word h/2 + 3, so that the
  // prefetch gets a word ahead of the consumer again.
  logic [19:0] half_next;
  logic [18:0] word_next;
  logic        current_keep;
  logic        slot_usable;
  logic        slot_moves;
  logic        slot_free;
  logic        target_available;
  logic        missed;
  logic [18:0] chase_word;
  logic [18:0] read_next;
  logic        behind_unread;
  logic        behind_read;
  logic        chase;

  assign head_valid    = current_valid && (current_word == half_index[19:1]);
  assign head_expected = half_index[0] ? current_expected[31:16] : current_expected[15:0];
  assign head_care     = half_index[0] ? current_care[31:16] : current_care[15:0];
  assign head_index    = half_index;

  assign half_next    = half_index + {19'd0, consume};
  assign word_next    = half_next[19:1];
  assign current_keep = current_valid && !is_behind(current_word, word_next);
  assign slot_usable  = slot_valid && !is_behind(slot_word, word_next);
  assign slot_moves   = slot_usable && !current_keep;
  assign slot_free    = !slot_valid || slot_moves || !slot_usable;

  // The prefetch runs on past PATTERN_WORDS, so that a length raised near the
  // end finds the next word already at the head.
  assign target_available = is_behind(read_word, written);
  assign read_enable      = running && !restart && !issued && slot_free && target_available;

  // Both orderings come from registers, and read_enable only selects.
  assign missed        = consume && !head_valid;
  assign chase_word    = half_index[19:1] + 19'd3;
  assign read_next     = read_word + 19'd1;
  assign behind_unread = is_behind(read_word, chase_word);
  assign behind_read   = is_behind(read_next, chase_word);
  assign chase         = missed && (read_enable ? behind_read : behind_unread);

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
      if (chase) begin
        read_word <= chase_word;
      end else if (read_enable) begin
        read_word <= read_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      issued_word <= read_word;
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
