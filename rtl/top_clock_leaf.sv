// Clock leaf: wclk, lclk and hclk gated from one wclk leg.
module top_clock_leaf (
  input  logic wclk,
  input  logic test_mode,
  input  logic divider_reset_n,
  input  logic lclk_enable,
  input  logic hclk_enable,
  output logic leaf_wclk,
  output logic leaf_lclk,
  output logic leaf_hclk
);

  // The divider reset clears the enables here as well as in the hub, so that the
  // divided clocks stop one wclk edge after the registered div_rst_n falls.
  logic lclk_enable_q;
  logic hclk_enable_q;

  always_ff @(posedge wclk) begin
    if (!divider_reset_n) begin
      lclk_enable_q <= 1'b0;
      hclk_enable_q <= 1'b0;
    end else begin
      lclk_enable_q <= lclk_enable;
      hclk_enable_q <= hclk_enable;
    end
  end

  // GATES
  clock_gate u_gate_w (
    .clk         (wclk),
    .enable      (1'b1),
    .test_enable (test_mode),
    .gated_clk   (leaf_wclk)
  );

  clock_gate u_gate_l (
    .clk         (wclk),
    .enable      (lclk_enable_q),
    .test_enable (test_mode),
    .gated_clk   (leaf_lclk)
  );

  clock_gate u_gate_h (
    .clk         (wclk),
    .enable      (hclk_enable_q),
    .test_enable (test_mode),
    .gated_clk   (leaf_hclk)
  );

endmodule
