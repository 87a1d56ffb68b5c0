// Divider counter and clock enables for every leaf.
module top_clock_hub (
  input  logic wclk,
  input  logic divider_reset_n,
  output logic lclk_enable,
  output logic hclk_enable,
  output logic lclk_hold,
  output logic hclk_hold,
  output logic lclk_edge,
  output logic hclk_edge
);

  logic [1:0] phase;
  logic       lclk_first;
  logic       hclk_first;

  // DIVIDER
  always_ff @(posedge wclk) begin
    if (!divider_reset_n) begin
      phase       <= 2'd0;
      lclk_enable <= 1'b0;
      hclk_enable <= 1'b0;
    end else begin
      phase       <= phase + 2'd1;
      lclk_enable <= ~phase[0];
      hclk_enable <= (phase == 2'd0);
    end
  end

  // LEAF EDGE TRACKING
  // These copies have the depth of the leaf enable registers, so they are high
  // exactly in the wclk cycle that ends with a divided clock edge at the leaves.
  // The reset block uses them as well.
  always_ff @(posedge wclk) begin
    if (!divider_reset_n) begin
      lclk_edge <= 1'b0;
      hclk_edge <= 1'b0;
    end else begin
      lclk_edge <= lclk_enable;
      hclk_edge <= hclk_enable;
    end
  end

  // DOMAIN RESET HOLD
  always_ff @(posedge wclk) begin
    if (!divider_reset_n) begin
      lclk_first <= 1'b0;
      hclk_first <= 1'b0;
      lclk_hold  <= 1'b1;
      hclk_hold  <= 1'b1;
    end else begin
      if (lclk_edge) begin
        lclk_first <= 1'b1;
      end
      if (lclk_edge && lclk_first) begin
        lclk_hold <= 1'b0;
      end
      if (hclk_edge) begin
        hclk_first <= 1'b1;
      end
      if (hclk_edge && hclk_first) begin
        hclk_hold <= 1'b0;
      end
    end
  end

endmodule
