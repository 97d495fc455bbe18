// Engine multiply, scale and accumulate pipeline

module engine_arithmetic (
  input  logic               clk,
  input  logic               conjugate,
  input  logic signed [15:0] a_i,
  input  logic signed [15:0] a_q,
  input  logic signed [15:0] b_i,
  input  logic signed [15:0] b_q,
  input  logic signed [23:0] base_i,
  input  logic signed [23:0] base_q,
  input  logic [4:0]         shift,
  input  logic               subtract,
  input  logic               narrow,
  output logic signed [23:0] result_i,
  output logic signed [23:0] result_q
);

  // Saturate to 24 or 16 bits
  function automatic logic signed [23:0] saturate(input logic signed [34:0] value, input logic to16);
    if (to16) begin
      if (value > 35'sd32767) begin
        return 24'sd32767;
      end
      if (value < -35'sd32768) begin
        return -24'sd32768;
      end
    end else begin
      if (value > 35'sd8388607) begin
        return 24'sd8388607;
      end
      if (value < -35'sd8388608) begin
        return -24'sd8388608;
      end
    end
    return value[23:0];
  endfunction

  // Stages 1 and 2: complex product
  logic signed [32:0] product_i;
  logic signed [32:0] product_q;

  complex_multiplier u_multiplier (
    .clk       (clk),
    .conjugate (conjugate),
    .a_i       (a_i),
    .a_q       (a_q),
    .b_i       (b_i),
    .b_q       (b_q),
    .product_i (product_i),
    .product_q (product_q)
  );

  // Carry the other operands along
  logic signed [23:0] base1_i;
  logic signed [23:0] base1_q;
  logic signed [23:0] base2_i;
  logic signed [23:0] base2_q;
  logic signed [23:0] base3_i;
  logic signed [23:0] base3_q;
  logic [4:0]         shift1;
  logic [4:0]         shift2;
  logic               subtract1;
  logic               subtract2;
  logic               subtract3;
  logic               narrow1;
  logic               narrow2;
  logic               narrow3;

  always_ff @(posedge clk) begin
    base1_i <= base_i;
    base1_q <= base_q;
    base2_i <= base1_i;
    base2_q <= base1_q;
    base3_i <= base2_i;
    base3_q <= base2_q;
    shift1 <= shift;
    shift2 <= shift1;
    subtract1 <= subtract;
    subtract2 <= subtract1;
    subtract3 <= subtract2;
    narrow1 <= narrow;
    narrow2 <= narrow1;
    narrow3 <= narrow2;
  end

  // Stage 3: scale
  // rnd(p, s) is floor(p / 2^s) plus bit s - 1 of p. A zero appended below the
  // product makes that bit fall out of the same shift, and zero for s = 0.
  logic signed [33:0] extended_i;
  logic signed [33:0] extended_q;
  logic signed [33:0] shifted_i;
  logic signed [33:0] shifted_q;
  logic signed [32:0] scaled_i;
  logic signed [32:0] scaled_q;
  logic               round_i;
  logic               round_q;

  assign extended_i = {product_i, 1'b0};
  assign extended_q = {product_q, 1'b0};
  assign shifted_i = extended_i >>> shift2;
  assign shifted_q = extended_q >>> shift2;

  always_ff @(posedge clk) begin
    scaled_i <= shifted_i[33:1];
    scaled_q <= shifted_q[33:1];
    round_i <= shifted_i[0];
    round_q <= shifted_q[0];
  end

  // Stage 4: add to the base and saturate
  // Subtracting rnd(p, s) is adding its complement with the carry inverted.
  logic signed [34:0] addend_i;
  logic signed [34:0] addend_q;
  logic               carry_i;
  logic               carry_q;
  logic signed [34:0] sum_i;
  logic signed [34:0] sum_q;

  assign addend_i = subtract3 ? ~35'(scaled_i) : 35'(scaled_i);
  assign addend_q = subtract3 ? ~35'(scaled_q) : 35'(scaled_q);
  assign carry_i = round_i ^ subtract3;
  assign carry_q = round_q ^ subtract3;
  assign sum_i = 35'(base3_i) + addend_i + 35'(carry_i);
  assign sum_q = 35'(base3_q) + addend_q + 35'(carry_q);

  always_ff @(posedge clk) begin
    result_i <= saturate(sum_i, narrow3);
    result_q <= saturate(sum_q, narrow3);
  end

endmodule
