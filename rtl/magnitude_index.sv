// Magnitude index

module magnitude_index #(
  // With 0 the index leaves stage 2 unregistered, for a user that loads it into
  // its own register, such as an SRAM address flip-flop.
  parameter bit OUTPUT_REGISTER = 1'b1
) (
  input  logic        clk,
  input  logic        enable,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic [7:0]  index
);

  logic [15:0] absolute_i;
  logic [15:0] absolute_q;
  logic [14:0] magnitude_i;
  logic [14:0] magnitude_q;
  logic        i_larger;
  logic [14:0] larger;
  logic [14:0] smaller;
  logic [8:0]  scaled;
  logic [7:0]  index_next;

  // Take absolute values in stage 1
  assign absolute_i = in_i[15] ? -in_i : in_i;
  assign absolute_q = in_q[15] ? -in_q : in_q;

  // Clamp -32768 to 32767
  always_ff @(posedge clk) begin
    if (enable) begin
      magnitude_i <= absolute_i[15] ? 15'h7fff : absolute_i[14:0];
      magnitude_q <= absolute_q[15] ? 15'h7fff : absolute_q[14:0];
    end
  end

  // Add half the smaller part in stage 2
  assign i_larger = magnitude_i > magnitude_q;
  assign larger = i_larger ? magnitude_i : magnitude_q;
  assign smaller = i_larger ? magnitude_q : magnitude_i;
  assign scaled = 9'((16'(larger) + 16'(smaller >> 1)) >> 7);

  // Clamp to 255
  assign index_next = scaled[8] ? 8'hff : scaled[7:0];

  // Register the index
  generate
    if (OUTPUT_REGISTER) begin : g_registered
      always_ff @(posedge clk) begin
        if (enable) begin
          index <= index_next;
        end
      end
    end else begin : g_direct
      assign index = index_next;
    end
  endgenerate

endmodule
