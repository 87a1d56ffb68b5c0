// Channel sequence from lock to the end of the pattern, with the bit aligner.
module chan_aligner #(
  parameter int ALIGN_OFFSETS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic [16:0] bits,
  input  logic [4:0]  bit_count,
  input  logic        locked,
  input  logic [7:0]  min_care,
  input  logic [19:0] align_timeout,
  input  logic [18:0] pattern_words,
  input  logic [63:0] feed_data,
  input  logic        feed_valid,
  output logic        feed_ready,
  output logic        pair_valid,
  output logic [15:0] pair_received,
  output logic [15:0] pair_expected,
  output logic [15:0] pair_care,
  output logic [23:0] pair_index,
  output logic        searching,
  output logic        aligned,
  output logic        done,
  output logic        timed_out,
  output logic        overflow,
  output logic        underflow,
  output logic        starve,
  output logic [23:0] align_offset
);

  localparam int HALVES = (ALIGN_OFFSETS + 14) / 16 + 1;
  localparam int Width = 16 * HALVES;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    SEARCH,
    COMPARE,
    FINISHED
  } state_t;

  state_t      state;
  logic        run_q;
  logic        start;
  logic        in_search;
  logic        in_compare;
  logic        active;
  logic        restart_pending;
  logic        block_start;
  logic [23:0] block_base;
  logic [23:0] since;
  logic [19:0] search_cycles;
  logic [1:0]  tap;
  logic        align_drop_valid;
  logic [3:0]  align_drop;
  logic        armed;
  logic        missed;

  logic        out_valid;
  logic [15:0] out_bits;
  logic        miss;
  logic        elastic_overflow;
  logic [5:0]  drop_request;

  logic        start_ready;
  logic        head_valid;
  logic [15:0] head_expected;
  logic [15:0] head_care;
  logic [19:0] head_index;
  logic        consume;

  logic        found;
  logic [5:0]  found_candidate;
  logic        eliminated;
  logic        decide;
  logic        flush;
  logic        search_group;

  logic [19:0] compare_half;
  logic        tap_valid;
  logic [15:0] tap_expected;
  logic [15:0] tap_care;
  logic [19:0] last_half;
  logic        pattern_ends;
  logic        pair_beyond;
  logic        pair_last;
  logic        pair;

  logic [Width-1:0]  window_expected;
  logic [Width-1:0]  window_care;
  logic [HALVES-1:0] window_valid;
  logic [HALVES-1:0] window_within;   // below PATTERN_WORDS when taken
  logic [Width-1:0]  search_care;
  logic              head_within;

  assign start      = run && !run_q;
  assign in_search  = run && (state == SEARCH);
  assign in_compare = run && (state == COMPARE);
  assign active     = in_search || in_compare;

  // ELASTIC BUFFER
  // The first search block starts with nothing to drop. A later block drops
  // up to B + ALIGN_OFFSETS when fewer bits than that have been consumed.
  always_comb begin
    drop_request = 6'd0;
    if (align_drop_valid) begin
      drop_request = {2'd0, align_drop};
    end else if (block_start && (since < 24'(ALIGN_OFFSETS))) begin
      drop_request = 6'(ALIGN_OFFSETS) - since[5:0];
    end
  end

  chan_elastic u_elastic (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (active),
    .in_bits      (bits),
    .in_count     (bit_count),
    .drop_request (drop_request),
    .out_valid    (out_valid),
    .out_bits     (out_bits),
    .miss         (miss),
    .overflow     (elastic_overflow)
  );

  // PATTERN BUFFER
  assign block_start  = in_search && restart_pending && head_valid;
  assign search_group = out_valid && in_search && (!restart_pending || block_start);
  assign consume      = search_group || (out_valid && in_compare);

  chan_pattern_buf u_pattern_buf (
    .clk           (clk),
    .rst_n         (rst_n),
    .running       (start || (run && (state == WAIT)) || active),
    .free_enable   (in_compare),
    .restart       (decide && eliminated && !found),
    .consume       (consume),
    .pattern_words (pattern_words),
    .feed_data     (feed_data),
    .feed_valid    (feed_valid),
    .feed_ready    (feed_ready),
    .start_ready   (start_ready),
    .head_valid    (head_valid),
    .head_expected (head_expected),
    .head_care     (head_care),
    .head_index    (head_index)
  );

  // EXPECTED WINDOW
  // The newest half-word sits at the top. The search reads the whole window
  // and the compare reads the half-word that the offset selects.
  always_ff @(posedge clk) begin
    if (!rst_n || start || (decide && !found)) begin
      window_valid <= '0;
    end else if (consume) begin
      window_valid <= {head_valid, window_valid[HALVES-1:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start || (decide && !found)) begin
      window_care <= '0;
    end else if (consume) begin
      window_care <= {head_valid ? head_care : 16'd0, window_care[Width-1:16]};
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      window_expected <= {head_expected, window_expected[Width-1:16]};
    end
  end

  // The prefetch reads past the end of the pattern, so the search drops the
  // care of a half-word that lies beyond PATTERN_WORDS as it is taken. The
  // compare keeps the window's own care, which a raised length still needs.
  assign head_within = (pattern_words == 19'd0) || (head_index[19:1] < pattern_words);

  always_ff @(posedge clk) begin
    if (!rst_n || start || (decide && !found)) begin
      window_within <= '0;
    end else if (consume) begin
      window_within <= {head_within, window_within[HALVES-1:1]};
    end
  end

  always_comb begin
    for (int j = 0; j < HALVES; j++) begin
      search_care[16*j +: 16] = window_within[j] ? window_care[16*j +: 16] : 16'd0;
    end
  end

  // SEARCH
  assign decide = in_search && !restart_pending && (found || eliminated);
  assign flush  = start || decide;

  chan_align_search #(
    .ALIGN_OFFSETS (ALIGN_OFFSETS)
  ) u_search (
    .clk             (clk),
    .rst_n           (rst_n),
    .flush           (flush),
    .block_start     (start || block_start),
    .min_care        (min_care),
    .group_valid     (search_group),
    .group           (out_bits),
    .window_expected (window_expected),
    .window_care     (search_care),
    .found           (found),
    .found_candidate (found_candidate),
    .eliminated      (eliminated)
  );

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
    end else begin
      run_q <= run;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (!run) begin
      state <= IDLE;
    end else if (start) begin
      state <= WAIT;
    end else begin
      case (state)
        WAIT: begin
          if (locked && start_ready) begin
            state <= SEARCH;
          end
        end
        SEARCH: begin
          if (decide && found) begin
            state <= COMPARE;
          end else if (search_cycles >= align_timeout) begin
            state <= FINISHED;
          end
        end
        COMPARE: begin
          if (pair_last) begin
            state <= FINISHED;
          end
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      restart_pending <= 1'b0;
      block_base      <= 24'd0;
      since           <= 24'd0;
      search_cycles   <= 20'd0;
    end else if (in_search) begin
      search_cycles <= search_cycles + 20'd1;
      if (decide && !found) begin
        restart_pending <= 1'b1;
      end
      if (block_start) begin
        restart_pending <= 1'b0;
        block_base      <= block_base + ((since < 24'(ALIGN_OFFSETS)) ? 24'(ALIGN_OFFSETS) : since);
        since           <= out_valid ? 24'd16 : 24'd0;
      end else if (out_valid) begin
        since <= since + 24'd16;
      end
    end
  end

  // ALIGNMENT
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      aligned          <= 1'b0;
      align_offset     <= 24'd0;
      tap              <= 2'd0;
      align_drop_valid <= 1'b0;
      align_drop       <= 4'd0;
    end else if (decide && found) begin
      aligned          <= 1'b1;
      align_offset     <= block_base + {18'd0, found_candidate};
      tap              <= found_candidate[5:4];
      align_drop_valid <= 1'b1;
      align_drop       <= found_candidate[3:0];
    end else begin
      align_drop_valid <= 1'b0;
    end
  end

  // COMPARE FEED
  assign compare_half = head_index - {18'd0, tap};
  assign last_half    = {pattern_words - 19'd1, 1'b1};
  assign pattern_ends = pattern_words != 19'd0;
  assign pair_beyond  = pattern_ends && (compare_half > last_half);
  assign pair_last    = out_valid && in_compare && pattern_ends && (compare_half >= last_half);
  assign pair         = out_valid && in_compare && !pair_beyond;

  always_comb begin
    tap_valid    = head_valid;
    tap_expected = head_expected;
    tap_care     = head_care;
    for (int j = 1; j < HALVES; j++) begin
      if (tap == 2'(j)) begin
        tap_valid    = window_valid[HALVES-j];
        tap_expected = window_expected[16*(HALVES-j) +: 16];
        tap_care     = window_care[16*(HALVES-j) +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= pair;
    end
  end

  always_ff @(posedge clk) begin
    if (pair) begin
      pair_received <= out_bits;
      pair_expected <= tap_expected;
      pair_care     <= tap_valid ? tap_care : 16'd0;
      pair_index    <= {compare_half, 4'd0};
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      done      <= 1'b0;
      timed_out <= 1'b0;
      overflow  <= 1'b0;
      underflow <= 1'b0;
      starve    <= 1'b0;
      armed     <= 1'b0;
      missed    <= 1'b0;
    end else begin
      if (pair_last) begin
        done <= 1'b1;
      end
      if (in_search && !(decide && found) && (search_cycles >= align_timeout)) begin
        timed_out <= 1'b1;
      end
      if (elastic_overflow) begin
        overflow <= 1'b1;
      end
      if (out_valid) begin
        armed <= 1'b1;
      end
      missed <= armed && miss;
      if (armed && miss && missed) begin
        underflow <= 1'b1;
      end
      if (pair && !tap_valid) begin
        starve <= 1'b1;
      end
    end
  end

  assign searching = (state == SEARCH);

endmodule
