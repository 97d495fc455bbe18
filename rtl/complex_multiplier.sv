// Two-stage complex multiplier

module complex_multiplier (
  input  logic               clk,
  input  logic               conjugate,
  input  logic signed [15:0] a_i,
  input  logic signed [15:0] a_q,
  input  logic signed [15:0] b_i,
  input  logic signed [15:0] b_q,
  output logic signed [32:0] product_i,
  output logic signed [32:0] product_q
);

  localparam int WIDTH = 33;
  localparam int ROWS = 18;
  localparam int LEVELS = 6;

  // Sign extension of the sixteen Booth rows of one part, folded into a constant
  localparam logic [WIDTH-1:0] ROW_CONSTANT = 33'h155560000;

  // Rows left after a number of 3:2 compressor levels
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  // Encode one radix-4 Booth digit as {negative, two, one}
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    logic one;
    logic two;
    one = bits[1] ^ bits[0];
    two = (bits[2] & !bits[1] & !bits[0]) | (!bits[2] & bits[1] & bits[0]);
    return {bits[2], two, one};
  endfunction

  // Form one Booth row with its sign bit inverted
  // Inverting the sign bit of each row replaces its sign extension by a
  // constant, which ROW_CONSTANT collects. A negative row still needs a one
  // added at its least significant bit.
  function automatic logic [16:0] booth_row(input logic [15:0] x, input logic [2:0] digit);
    logic [16:0] selected;
    logic [16:0] row;
    selected = ({x[15], x} & {17{digit[0]}}) | ({x, 1'b0} & {17{digit[1]}});
    row = selected ^ {17{digit[2]}};
    return {!row[16], row[15:0]};
  endfunction

  // Encode the b operand
  logic [7:0][2:0] digit_i;
  logic [7:0][2:0] digit_q;
  logic [16:0]     padded_i;
  logic [16:0]     padded_q;

  assign padded_i = {b_i, 1'b0};
  assign padded_q = {b_q, 1'b0};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      digit_i[k] = booth_digit(padded_i[2 * k +: 3]);
      digit_q[k] = booth_digit(padded_q[2 * k +: 3]);
    end
  end

  // Negate aQ*bQ for a plain product and aI*bQ for a conjugate product
  logic negate_real;
  logic negate_imag;

  assign negate_real = !conjugate;
  assign negate_imag = conjugate;

  // Partial product rows
  // Real part: aI*bI and -/+ aQ*bQ. Imaginary part: aQ*bI and +/- aI*bQ.
  // Negating a product flips the sign of each of its Booth digits.
  logic [ROWS-1:0][WIDTH-1:0] real_rows;
  logic [ROWS-1:0][WIDTH-1:0] imag_rows;

  always_comb begin
    real_rows = '0;
    imag_rows = '0;
    real_rows[16] = ROW_CONSTANT;
    imag_rows[16] = ROW_CONSTANT;
    for (int k = 0; k < 8; k++) begin
      logic [2:0] digit_real;
      logic [2:0] digit_imag;
      digit_real = digit_q[k] ^ {negate_real, 2'b00};
      digit_imag = digit_q[k] ^ {negate_imag, 2'b00};
      real_rows[k][2 * k +: 17] = booth_row(a_i, digit_i[k]);
      real_rows[8 + k][2 * k +: 17] = booth_row(a_q, digit_real);
      imag_rows[k][2 * k +: 17] = booth_row(a_q, digit_i[k]);
      imag_rows[8 + k][2 * k +: 17] = booth_row(a_i, digit_imag);
      real_rows[16][2 * k] = digit_i[k][2];
      real_rows[17][2 * k] = digit_real[2];
      imag_rows[16][2 * k] = digit_i[k][2];
      imag_rows[17][2 * k] = digit_imag[2];
    end
  end

  // Reduce each part to a sum and a carry word
  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] real_tree;
  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] imag_tree;

  always_comb begin
    real_tree = '0;
    imag_tree = '0;
    real_tree[0] = real_rows;
    imag_tree[0] = imag_rows;
    for (int level = 0; level < LEVELS; level++) begin
      for (int group = 0; group < rows_after(level) / 3; group++) begin
        real_tree[level + 1][2 * group] = real_tree[level][3 * group] ^ real_tree[level][3 * group + 1] ^ real_tree[level][3 * group + 2];
        real_tree[level + 1][2 * group + 1] = ((real_tree[level][3 * group] & real_tree[level][3 * group + 1]) | (real_tree[level][3 * group] & real_tree[level][3 * group + 2]) | (real_tree[level][3 * group + 1] & real_tree[level][3 * group + 2])) << 1;
        imag_tree[level + 1][2 * group] = imag_tree[level][3 * group] ^ imag_tree[level][3 * group + 1] ^ imag_tree[level][3 * group + 2];
        imag_tree[level + 1][2 * group + 1] = ((imag_tree[level][3 * group] & imag_tree[level][3 * group + 1]) | (imag_tree[level][3 * group] & imag_tree[level][3 * group + 2]) | (imag_tree[level][3 * group + 1] & imag_tree[level][3 * group + 2])) << 1;
      end
      for (int rest = 3 * (rows_after(level) / 3); rest < rows_after(level); rest++) begin
        real_tree[level + 1][rest - rows_after(level) / 3] = real_tree[level][rest];
        imag_tree[level + 1][rest - rows_after(level) / 3] = imag_tree[level][rest];
      end
    end
  end

  // Stage 1: carry-save words
  logic [WIDTH-1:0] real_sum;
  logic [WIDTH-1:0] real_carry;
  logic [WIDTH-1:0] imag_sum;
  logic [WIDTH-1:0] imag_carry;

  always_ff @(posedge clk) begin
    real_sum <= real_tree[LEVELS][0];
    real_carry <= real_tree[LEVELS][1];
    imag_sum <= imag_tree[LEVELS][0];
    imag_carry <= imag_tree[LEVELS][1];
  end

  // Stage 2: final additions
  // The products fit in 33 bits, so sums modulo 2^33 are exact.
  always_ff @(posedge clk) begin
    product_i <= real_sum + real_carry;
    product_q <= imag_sum + imag_carry;
  end

endmodule
