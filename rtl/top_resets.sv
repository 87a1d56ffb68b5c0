// Reset registers for every domain and leaf, and the ready forcing registers.
module top_resets (
  input  logic [3:0] chan_wclk,
  input  logic [3:0] chan_lclk,
  input  logic [3:0] chan_hclk,
  input  logic       log_lclk,
  input  logic       ahb_wclk,
  input  logic       ahb_hclk,
  input  logic       div_rst_n,
  input  logic       wrst_n,
  input  logic       lrst_n,
  input  logic       hresetn,
  input  logic       lclk_hold,
  input  logic       hclk_hold,
  input  logic       lclk_edge,
  input  logic       hclk_edge,
  output logic       divider_reset_n,
  output logic [3:0] chan_wrst_n,
  output logic [3:0] chan_lrst_n,
  output logic [3:0] chan_hrst_n,
  output logic       log_lrst_n,
  output logic       ahb_hrst_n,
  output logic       lrst_port_n,
  output logic       hrst_port_n,
  output logic [3:0] feed_ready_block,
  output logic       hready_block
);

  // PORT REGISTERS
  // wrst_n and div_rst_n enter on the west edge, so the leaf of u_chan0 takes them.
  logic wrst_q;
  logic lrst_q;
  logic hrst_q;

  always_ff @(posedge chan_wclk[0]) begin
    wrst_q <= wrst_n;
  end

  // MINIMUM DIVIDER RESET
  // The divider reset is held for at least three wclk cycles. A divided edge
  // that was already enabled when a one-cycle div_rst_n pulse arrived would
  // otherwise be followed by a restart less than one hclk period later.
  logic [1:0] low_count;

  always_ff @(posedge chan_wclk[0]) begin
    if (!div_rst_n) begin
      divider_reset_n <= 1'b0;
      if (divider_reset_n) begin
        low_count <= 2'd1;
      end else if (low_count != 2'd3) begin
        low_count <= low_count + 2'd1;
      end
    end else if (low_count != 2'd3) begin
      low_count <= low_count + 2'd1;
    end else begin
      divider_reset_n <= 1'b1;
    end
  end

  always_ff @(posedge log_lclk) begin
    lrst_q <= lrst_n & ~lclk_hold;
  end

  always_ff @(posedge ahb_hclk) begin
    hrst_q <= hresetn & ~hclk_hold;
  end

  // PARTITION COPIES
  for (genvar n = 0; n < 4; n++) begin : g_chan
    logic wrst_copy;
    logic lrst_copy;
    logic hrst_copy;

    always_ff @(posedge chan_wclk[n]) begin
      wrst_copy <= wrst_q;
    end

    always_ff @(posedge chan_lclk[n]) begin
      lrst_copy <= lrst_q;
    end

    always_ff @(posedge chan_hclk[n]) begin
      hrst_copy <= hrst_q;
    end

    assign chan_wrst_n[n] = wrst_copy;
    assign chan_lrst_n[n] = lrst_copy;
    assign chan_hrst_n[n] = hrst_copy;
  end

  // The port registers also hold the ready ports low in the cycle after the
  // edge that samples a reset low, before the copies have fallen.
  assign lrst_port_n = lrst_q;
  assign hrst_port_n = hrst_q;

  // TOP COPIES
  always_ff @(posedge log_lclk) begin
    log_lrst_n <= lrst_q;
  end

  always_ff @(posedge ahb_hclk) begin
    ahb_hrst_n <= hrst_q;
  end

  // READY FORCING
  // A forcing register is set at the same wclk edge as the leaves clear their
  // enables, which is the last edge at which a divided clock can rise, so the
  // port never changes just before an edge of its own clock. It clears at an edge
  // of that clock once the domain reset copy of the port has been seen asserted
  // and then released. The copy is trusted only after the hub hold has ended,
  // because before that it may still hold its value from when the clocks stopped.
  logic ahb_reset_seen;

  for (genvar n = 0; n < 4; n++) begin : g_feed_block
    logic reset_seen;
    logic block;

    always_ff @(posedge chan_wclk[n]) begin
      if (!divider_reset_n) begin
        reset_seen <= 1'b0;
        block      <= 1'b1;
      end else begin
        if (!lclk_hold && !chan_lrst_n[n]) begin
          reset_seen <= 1'b1;
        end
        if (reset_seen && chan_lrst_n[n] && lclk_edge) begin
          block <= 1'b0;
        end
      end
    end

    assign feed_ready_block[n] = block;

    // The constraints give the path from this register to feed_ready two wclk
    // cycles, because it is released only in a cycle that ends with an lclk edge.
    release_at_lclk_edge: assert property (@(posedge chan_wclk[n]) disable iff (!divider_reset_n)
      $fell(block) |-> $past(lclk_edge));
  end

  always_ff @(posedge ahb_wclk) begin
    if (!divider_reset_n) begin
      ahb_reset_seen <= 1'b0;
      hready_block   <= 1'b1;
    end else begin
      if (!hclk_hold && !ahb_hrst_n) begin
        ahb_reset_seen <= 1'b1;
      end
      if (ahb_reset_seen && ahb_hrst_n && hclk_edge) begin
        hready_block <= 1'b0;
      end
    end
  end

  // The constraints give the path from this register to hreadyout four wclk
  // cycles, because it is released only in a cycle that ends with an hclk edge.
  release_at_hclk_edge: assert property (@(posedge ahb_wclk) disable iff (!divider_reset_n)
    $fell(hready_block) |-> $past(hclk_edge));

endmodule
