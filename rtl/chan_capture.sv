// Capture buffer of compared half-words around the first fail.
module chan_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        entry_valid,
  input  logic [31:0] entry_data,       // expected bits 31:16, received bits 15:0
  input  logic        entry_fail,
  input  logic        pattern_done,
  input  logic [7:0]  cap_post,
  input  logic        read_enable,      // only while stopped
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,        // the entry read two edges after read_enable
  output logic        stopped,
  output logic [7:0]  first,
  output logic [7:0]  next_address
);

  logic        write_enable;
  logic        armed;
  logic [7:0]  post_left;
  logic [31:0] macro_data;

  assign write_enable = entry_valid & ~stopped;

  // RING CONTROL
  always_ff @(posedge clk)
    if (!rst_n || start) begin
      next_address <= '0;
      first <= '0;
      armed <= 1'b0;
      post_left <= '0;
      stopped <= 1'b0;
    end else begin
      if (write_enable) begin
        next_address <= next_address + 8'd1;
        if (!armed && entry_fail) begin
          armed <= 1'b1;
          first <= next_address;
          post_left <= cap_post;
          stopped <= cap_post == 8'd0;
        end else if (armed) begin
          post_left <= post_left - 8'd1;
          stopped <= post_left == 8'd1;
        end
      end

      // a pattern that ends before the post count also stops the capture
      if (pattern_done)
        stopped <= 1'b1;
    end

  // BUFFER
  sram_1p_256x32 u_capture_buf (
    .clk        (clk),
    .enable     (write_enable | read_enable),
    .write      (write_enable),
    .addr       (read_enable ? read_address : next_address),
    .write_data (entry_data),
    .read_data  (macro_data)
  );

  // The macro keeps its output until the next read, so this flop loads every cycle
  always_ff @(posedge clk)
    read_data <= macro_data;

endmodule
