// Elastic bit buffer between the bit sampler and the alignment search.
module chan_elastic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,        // low empties the buffer and discards input
  input  logic [16:0] in_bits,       // bit 0 earliest
  input  logic [4:0]  in_count,      // 0, 15, 16 or 17
  input  logic [5:0]  drop_request,  // bits to discard ahead of the next group
  output logic        out_valid,
  output logic [15:0] out_bits,
  output logic        miss,          // no group and no drop pending
  output logic        overflow
);

  localparam int Depth = 48;

  logic [Depth-1:0] buffer;  // bit 0 is the oldest held bit
  logic [5:0]       level;
  logic [5:0]       skip;

  logic [6:0]       drop_total;
  logic             drop_only;
  logic [5:0]       consumed;
  logic [5:0]       remaining;
  logic [5:0]       space;
  logic [5:0]       accepted;
  logic [5:0]       skip_next;
  logic [Depth-1:0] shifted;
  logic [Depth-1:0] placed;
  logic [Depth-1:0] keep_mask;

  // GROUP SELECTION
  // A pending skip is never raised while a new request arrives, so the sum
  // is one or the other.
  assign drop_total = {1'b0, skip} + {1'b0, drop_request};
  assign out_valid  = enable && (drop_total < 7'd16) && ({1'b0, level} >= drop_total + 7'd16);
  assign drop_only  = enable && !out_valid && (drop_total != 7'd0);
  assign out_bits   = buffer[{2'd0, drop_total[3:0]} +: 16];
  assign miss       = enable && (drop_total == 7'd0) && (level < 6'd16);

  always_comb begin
    consumed  = 6'd0;
    skip_next = 6'd0;
    if (out_valid) begin
      consumed = drop_total[5:0] + 6'd16;
    end else if (drop_only) begin
      if (drop_total > {1'b0, level}) begin
        consumed  = level;
        skip_next = drop_total[5:0] - level;
      end else begin
        consumed  = drop_total[5:0];
      end
    end
  end

  // WRITE OF NEW BITS
  assign remaining = level - consumed;
  assign space     = 6'(Depth) - remaining;
  assign overflow  = enable && ({1'b0, in_count} > space);
  assign accepted  = overflow ? space : {1'b0, in_count};
  assign shifted   = buffer >> consumed;
  assign placed    = {{(Depth-17){1'b0}}, in_bits} << remaining;

  // Bits above the level are left undefined, because the output never reads
  // them.
  always_comb begin
    for (int p = 0; p < Depth; p++) begin
      keep_mask[p] = (6'(p) < remaining);
    end
  end

  always_ff @(posedge clk) begin
    buffer <= (shifted & keep_mask) | (placed & ~keep_mask);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      level <= 6'd0;
      skip  <= 6'd0;
    end else begin
      level <= remaining + accepted;
      skip  <= skip_next;
    end
  end

endmodule
