// Comparator pin register, edge votes and the one-word delay that forms a pair.
module chan_front (
  input  logic        wclk,
  input  logic        wrst_n,
  input  logic [31:0] cmp_data,
  input  logic        cmp_valid,
  output logic [31:0] word_early,
  output logic        valid_early,
  output logic [15:0] votes_early,
  output logic [31:0] word_late,
  output logic        valid_late,
  output logic [15:0] votes_late
);

  // PIN REGISTER
  logic [31:0] pin_data;
  logic        pin_valid;

  always_ff @(posedge wclk) begin
    pin_data <= cmp_data;
  end

  always_ff @(posedge wclk) begin
    if (!wrst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= cmp_valid;
    end
  end

  // EDGES
  // The edge into sample 0 needs the last sample of the word before, and is
  // only counted when that word was valid.
  logic [31:0] edges;

  assign edges[0] = (pin_data[0] ^ word_late[31]) & valid_late;
  assign edges[31:1] = pin_data[31:1] ^ pin_data[30:0];

  // VOTES PER PHASE CLASS
  logic [15:0] votes;

  for (genvar c = 0; c < 4; c++) begin : g_class
    logic [1:0] count_a;
    logic [1:0] count_b;
    logic [1:0] count_c;
    logic [1:0] count_d;
    logic [2:0] count_low;
    logic [2:0] count_high;

    assign count_a = {1'b0, edges[c]} + {1'b0, edges[c + 4]};
    assign count_b = {1'b0, edges[c + 8]} + {1'b0, edges[c + 12]};
    assign count_c = {1'b0, edges[c + 16]} + {1'b0, edges[c + 20]};
    assign count_d = {1'b0, edges[c + 24]} + {1'b0, edges[c + 28]};
    assign count_low = {1'b0, count_a} + {1'b0, count_b};
    assign count_high = {1'b0, count_c} + {1'b0, count_d};
    assign votes[4 * c +: 4] = {1'b0, count_low} + {1'b0, count_high};
  end

  // WORD AND ITS DELAYED COPY
  always_ff @(posedge wclk) begin
    word_late <= pin_data;
    votes_late <= votes;
    word_early <= word_late;
    votes_early <= votes_late;
  end

  always_ff @(posedge wclk) begin
    if (!wrst_n) begin
      valid_late <= 1'b0;
      valid_early <= 1'b0;
    end else begin
      valid_late <= pin_valid;
      valid_early <= valid_late;
    end
  end

endmodule
