// Eight-record fail queue of one channel, stamped on entry.
module top_fail_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         select,
  input  logic         fail_valid,
  input  logic [71:0]  fail_data,
  output logic         fail_ready,
  input  logic [31:0]  timestamp,
  output logic         record_valid,
  output logic [103:0] record_data,
  input  logic         record_take
);

  logic [103:0] entries [8];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   count;
  logic [3:0]   count_next;
  logic         push;
  logic         select_q;

  // SELECT REGISTER
  // The hclk select is registered on this queue's lclk before it reaches the
  // entry gates, so that the crossing ends at a flop of the balanced tree and
  // not at a gate's enable, which is clocked earlier.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= 1'b0;
    end else begin
      select_q <= select;
    end
  end

  // The partition stops at the throttle, so a push into a full queue only
  // happens if it ignores fail_ready, and that record is dropped. A record of
  // a channel that is not selected for the log is dropped here as well.
  assign push = fail_valid & select_q & ~count[3];

  assign count_next = count + {3'd0, push} - {3'd0, record_take};

  // POINTERS AND THROTTLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
      record_valid  <= 1'b0;
      fail_ready    <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (record_take) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count        <= count_next;
      record_valid <= (count_next != 4'd0);
      fail_ready   <= (count_next <= 4'd4);
    end
  end

  // STORAGE
  // Each entry takes its clock through a gate of its own, opened only in the
  // cycle that writes it, in place of a hold select in front of every bit.
  // scan_en opens the gates for shifting alone, so that in a capture cycle an
  // entry still loads only when its write enable is set.
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic         entry_write;
    logic         entry_clk;
    logic [103:0] entry_q;

    assign entry_write = push & (write_pointer == 3'(entry));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {timestamp, fail_data};
    end

    assign entries[entry] = entry_q;
  end

  assign record_data = entries[read_pointer];

endmodule
