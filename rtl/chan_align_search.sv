// Parallel alignment search over one block of candidate offsets.
module chan_align_search #(
  parameter  int ALIGN_OFFSETS = 32,
  localparam int HALVES = (ALIGN_OFFSETS + 14) / 16 + 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        flush,           // drops groups in flight
  input  logic                        block_start,     // every candidate alive, counts zero
  input  logic [7:0]                  min_care,
  input  logic                        group_valid,
  input  logic [15:0]                 group,
  input  logic [16*HALVES-1:0]        window_expected, // newest half-word at the top
  input  logic [16*HALVES-1:0]        window_care,
  output logic                        found,
  output logic [5:0]                  found_candidate,
  output logic                        eliminated       // every candidate of the block is out
);

  localparam int Top = 16 * (HALVES - 1);

  function automatic logic [4:0] popcount16(input logic [15:0] value);
    logic [4:0] sum;
    sum = 5'd0;
    for (int i = 0; i < 16; i++) begin
      sum = sum + {4'd0, value[i]};
    end
    return sum;
  endfunction

  // STAGE 1 GROUP REGISTER
  logic        valid1;
  logic [15:0] group1;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      group1 <= group;
    end
  end

  // STAGE 1 MISMATCH AND CARE COUNT
  // Candidate k pairs received bit i of the group with expected bit 16m-k+i.
  logic                     valid2;
  logic [ALIGN_OFFSETS-1:0] mismatch2;
  logic [4:0]               cared2 [ALIGN_OFFSETS];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid1) begin
      for (int k = 0; k < ALIGN_OFFSETS; k++) begin
        mismatch2[k] <= |((group1 ^ window_expected[Top-k +: 16]) & window_care[Top-k +: 16]);
        cared2[k]    <= popcount16(window_care[Top-k +: 16]);
      end
    end
  end

  // STAGE 2 CANDIDATE STATE
  logic                     valid3;
  logic [ALIGN_OFFSETS-1:0] alive;
  logic [7:0]               count [ALIGN_OFFSETS];
  logic [ALIGN_OFFSETS-1:0] survivor;
  logic [ALIGN_OFFSETS-1:0] reached;
  logic [7:0]               count_next [ALIGN_OFFSETS];
  logic [7:0]               min_effective;
  logic [ALIGN_OFFSETS-1:0] survivor3;
  logic [ALIGN_OFFSETS-1:0] reached3;

  assign min_effective = (min_care == 8'd0) ? 8'd1 : min_care;

  always_comb begin
    for (int k = 0; k < ALIGN_OFFSETS; k++) begin
      logic [8:0] sum;
      sum           = {1'b0, count[k]} + {4'd0, cared2[k]};
      count_next[k] = sum[8] ? 8'hff : sum[7:0];
      survivor[k]   = alive[k] && !mismatch2[k];
      reached[k]    = count_next[k] >= min_effective;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || block_start) begin
      alive <= '1;
    end else if (valid2) begin
      alive <= survivor;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < ALIGN_OFFSETS; k++) begin
      if (!rst_n || block_start) begin
        count[k] <= 8'd0;
      end else if (valid2) begin
        count[k] <= count_next[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    if (valid2) begin
      survivor3 <= survivor;
      reached3  <= reached;
    end
  end

  // STAGE 3 LOWEST SURVIVOR
  logic [ALIGN_OFFSETS-1:0] prefix;
  logic [ALIGN_OFFSETS-1:0] lowest;

  always_comb begin
    prefix = survivor3;
    for (int span = 1; span < ALIGN_OFFSETS; span = span * 2) begin
      prefix = prefix | (prefix << span);
    end
    lowest = survivor3 & ~(prefix << 1);
  end

  always_comb begin
    found_candidate = 6'd0;
    for (int k = 0; k < ALIGN_OFFSETS; k++) begin
      if (lowest[k]) begin
        found_candidate = found_candidate | 6'(k);
      end
    end
  end

  assign found      = valid3 && |(lowest & reached3);
  assign eliminated = valid3 && !(|survivor3);

endmodule
