// North feed port of one channel: skid stage, push to the partition and flag driver.
module top_feed_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        ready_block,
  input  logic [63:0] feed_data,
  input  logic        feed_valid,
  output logic        feed_ready,
  output logic [63:0] chan_feed_data,
  output logic        chan_feed_valid,
  input  logic        chan_feed_ready,
  input  logic        chan_flag_lock,
  input  logic        chan_flag_pass,
  input  logic        chan_flag_fail,
  output logic        flag_lock,
  output logic        flag_pass,
  output logic        flag_fail
);

  logic [63:0] head;
  logic [63:0] skid;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        ready_q;
  logic        chan_ready_q;
  logic        accept;
  logic        send;
  logic        flag_rst_n;   // reset copy one edge later

  // HANDSHAKE
  assign accept = feed_valid & ready_q;
  assign send   = (count != 2'd0) & chan_ready_q;

  assign count_next = count + {1'b0, accept} - {1'b0, send};

  // The port register of lrst_n and the reset copy gate the port, so that no
  // slice is accepted from the edge after the one that samples lrst_n low until
  // this stage has been reset. The forcing register from div_rst_n acts here as
  // well, because the lclk that would clear ready_q is stopped while div_rst_n
  // is low.
  assign feed_ready = ready_q & rst_n & port_rst_n & ~ready_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count           <= 2'd0;
      ready_q         <= 1'b0;
      chan_ready_q    <= 1'b0;
      chan_feed_valid <= 1'b0;
    end else begin
      count           <= count_next;
      ready_q         <= (count_next != 2'd2);
      chan_ready_q    <= chan_feed_ready;
      chan_feed_valid <= send;
    end
  end

  // SLICE STORAGE
  always_ff @(posedge clk) begin
    if (send && count == 2'd2) begin
      head <= skid;
    end else if (accept && (count == 2'd0 || send)) begin
      head <= feed_data;
    end
    if (accept && count == 2'd1 && !send) begin
      skid <= feed_data;
    end
  end

  // The partition reads the data only with chan_feed_valid, so it follows the head
  // register on every cycle.
  always_ff @(posedge clk) begin
    chan_feed_data <= head;
  end

  // FLAGS
  // The partition clears its flag pins one edge after this stage is reset, so
  // the flags are held clear for that edge as well. Otherwise a one-cycle
  // lrst_n would pass the flags from before the reset for one more cycle.
  always_ff @(posedge clk) begin
    flag_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !flag_rst_n) begin
      flag_lock <= 1'b0;
      flag_pass <= 1'b0;
      flag_fail <= 1'b0;
    end else begin
      flag_lock <= chan_flag_lock;
      flag_pass <= chan_flag_pass;
      flag_fail <= chan_flag_fail;
    end
  end

endmodule
