// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // Sample the pin on clock edges in both directions, so that internal assertion
  // is timed like data and never cuts an SRAM access in the middle of a cycle
  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
  end

  // Let the pin drive the resets directly in scan shift
  assign rst_n = scan_mode ? rst_pin_n : stage2;

endmodule
