// Predistorter complex multiplier

module predistorter_multiplier (
  input  logic               clk,
  input  logic signed [15:0] sample_i,
  input  logic signed [15:0] sample_q,
  input  logic signed [15:0] gain_i,
  input  logic signed [15:0] gain_q,
  output logic signed [32:0] product_i,
  output logic signed [32:0] product_q
);

  logic signed [7:0]  gain_i_high;
  logic signed [7:0]  gain_q_high;
  logic signed [8:0]  gain_i_low;
  logic signed [8:0]  gain_q_low;
  logic signed [23:0] ii_high;
  logic signed [23:0] ii_low;
  logic signed [23:0] qq_high;
  logic signed [23:0] qq_low;
  logic signed [23:0] iq_high;
  logic signed [23:0] iq_low;
  logic signed [23:0] qi_high;
  logic signed [23:0] qi_low;

  // Split each gain into a signed high byte and an unsigned low byte
  assign gain_i_high = gain_i[15:8];
  assign gain_q_high = gain_q[15:8];
  assign gain_i_low = {1'b0, gain_i[7:0]};
  assign gain_q_low = {1'b0, gain_q[7:0]};

  // Multiply by the gain halves in stage 1
  // A full 16x16 multiply does not fit one stage at the slow corner. Split
  // gains leave stage 1 with 16x8 multiplies and stage 2 with the adders.
  always_ff @(posedge clk) begin
    ii_high <= 24'(sample_i) * 24'(gain_i_high);
    ii_low <= 24'(sample_i) * 24'(gain_i_low);
    qq_high <= 24'(sample_q) * 24'(gain_q_high);
    qq_low <= 24'(sample_q) * 24'(gain_q_low);
    iq_high <= 24'(sample_i) * 24'(gain_q_high);
    iq_low <= 24'(sample_i) * 24'(gain_q_low);
    qi_high <= 24'(sample_q) * 24'(gain_i_high);
    qi_low <= 24'(sample_q) * 24'(gain_i_low);
  end

  // Recombine the halves in stage 2
  always_ff @(posedge clk) begin
    product_i <= (33'(ii_high) <<< 8) - (33'(qq_high) <<< 8) + 33'(ii_low) - 33'(qq_low);
    product_q <= (33'(iq_high) <<< 8) + (33'(qi_high) <<< 8) + 33'(iq_low) + 33'(qi_low);
  end

endmodule
