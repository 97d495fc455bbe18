// Echo canceller lane

module canceller_lane #(
  parameter int LANE = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     start,
  input  logic [1:0]               start_phase,
  input  logic                     issue,
  input  logic                     issue_first,
  input  logic [14:0][15:0]        line_i,
  input  logic [14:0][15:0]        line_q,
  output logic [3:0]               issue_tap,
  output logic [1:0]               issue_group,
  output logic signed [35:0]       accumulator_i,
  output logic signed [35:0]       accumulator_q,
  input  logic                     write_valid,
  input  logic [3:0]               write_tap,
  input  logic                     write_enable_i,
  input  logic                     write_enable_q,
  input  logic [23:0]              write_weight_i,
  input  logic [23:0]              write_weight_q,
  output logic [14:0][23:0]        weight_i,
  output logic [14:0][23:0]        weight_q
);

  logic gated_clk;
  logic operand_valid;
  logic operand_first;
  logic product1_valid;
  logic product1_first;
  logic product2_valid;
  logic product2_first;
  logic gate_enable;

  // Open the gate while products run or a tap is written
  assign gate_enable = start | issue | operand_valid | product1_valid | product2_valid | write_valid;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Taps
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_i <= '0;
      weight_q <= '0;
    end else begin
      for (int tap = 0; tap < 15; tap++) begin
        if (write_valid && write_tap == 4'(tap) && write_enable_i) begin
          weight_i[tap] <= write_weight_i;
        end
        if (write_valid && write_tap == 4'(tap) && write_enable_q) begin
          weight_q[tap] <= write_weight_q;
        end
      end
    end
  end

  // Walk the taps one phase group at a time
  // The first tap of phase p in this lane is (p + LANE) mod 4, because the lane
  // starts at tap 15 * LANE. The group after the one ending at tap t starts at
  // tap (t + 1) mod 4.
  logic [1:0] lane_offset;
  logic [1:0] first_tap;
  logic [4:0] step_tap;

  assign lane_offset = 2'(LANE);
  assign first_tap = start_phase + lane_offset;
  assign step_tap = {1'b0, issue_tap} + 5'd4;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_tap <= '0;
      issue_group <= '0;
    end else if (start) begin
      issue_tap <= {2'b00, first_tap};
      issue_group <= '0;
    end else if (issue) begin
      if (step_tap <= 5'd14) begin
        issue_tap <= step_tap[3:0];
      end else begin
        issue_tap <= {2'b00, issue_tap[1:0] + 2'd1};
        issue_group <= issue_group + 2'd1;
      end
    end
  end

  // Select the operands of one product
  logic [15:0]        selected_weight_i;
  logic [15:0]        selected_weight_q;
  logic [15:0]        selected_line_i;
  logic [15:0]        selected_line_q;
  logic signed [15:0] operand_weight_i;
  logic signed [15:0] operand_weight_q;
  logic signed [15:0] operand_line_i;
  logic signed [15:0] operand_line_q;

  always_comb begin
    selected_weight_i = '0;
    selected_weight_q = '0;
    selected_line_i = '0;
    selected_line_q = '0;
    for (int tap = 0; tap < 15; tap++) begin
      selected_weight_i |= weight_i[tap][23:8] & {16{issue_tap == 4'(tap)}};
      selected_weight_q |= weight_q[tap][23:8] & {16{issue_tap == 4'(tap)}};
      selected_line_i |= line_i[tap] & {16{issue_tap == 4'(tap)}};
      selected_line_q |= line_q[tap] & {16{issue_tap == 4'(tap)}};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      operand_weight_i <= selected_weight_i;
      operand_weight_q <= selected_weight_q;
      operand_line_i <= selected_line_i;
      operand_line_q <= selected_line_q;
    end
  end

  // Track products through the multiplier
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      product1_valid <= 1'b0;
      product1_first <= 1'b0;
      product2_valid <= 1'b0;
      product2_first <= 1'b0;
    end else begin
      operand_valid <= issue;
      operand_first <= issue_first;
      product1_valid <= operand_valid;
      product1_first <= operand_first;
      product2_valid <= product1_valid;
      product2_first <= product1_first;
    end
  end

  logic signed [32:0] product_i;
  logic signed [32:0] product_q;

  complex_multiplier u_multiplier (
    .clk       (gated_clk),
    .conjugate (1'b0),
    .a_i       (operand_weight_i),
    .a_q       (operand_weight_q),
    .b_i       (operand_line_i),
    .b_q       (operand_line_q),
    .product_i (product_i),
    .product_q (product_q)
  );

  // Accumulate the estimate
  always_ff @(posedge gated_clk) begin
    if (product2_valid) begin
      if (product2_first) begin
        accumulator_i <= 36'(product_i);
        accumulator_q <= 36'(product_q);
      end else begin
        accumulator_i <= accumulator_i + 36'(product_i);
        accumulator_q <= accumulator_q + 36'(product_q);
      end
    end
  end

endmodule
