// Picks 15, 16 or 17 bits from each pair of words at the loop's phase.
module chan_sampler (
  input  logic        lclk,
  input  logic        lrst_n,
  input  logic [31:0] word_early,
  input  logic [31:0] word_late,
  input  logic [1:0]  sample_index,
  input  logic        wrap_up,
  input  logic        wrap_down,
  input  logic        sample_valid,
  output logic [16:0] bits,
  output logic [4:0]  bit_count
);

  // PAIR DATA
  // Two stages, so that each pair meets the phase that its own votes produced.
  logic [63:0] pair_data;
  logic [63:0] sample_data;

  always_ff @(posedge lclk) begin
    pair_data <= {word_late, word_early};
    sample_data <= pair_data;
  end

  // PICK
  logic [15:0] picked;
  logic [3:0]  tail;

  for (genvar k = 0; k < 16; k++) begin : g_pick
    assign picked[k] = sample_data[4 * k + {4'd0, sample_index}];
  end

  // OUTPUT
  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      tail <= '0;
      bits <= '0;
      bit_count <= '0;
    end else if (!sample_valid) begin
      bits <= '0;
      bit_count <= 5'd0;
    end else begin
      tail <= sample_data[63:60];
      if (wrap_up) begin
        bits <= {2'b00, picked[15:1]};
        bit_count <= 5'd15;
      end else if (wrap_down) begin
        bits <= {picked, tail[sample_index]};
        bit_count <= 5'd17;
      end else begin
        bits <= {1'b0, picked};
        bit_count <= 5'd16;
      end
    end
  end

endmodule
