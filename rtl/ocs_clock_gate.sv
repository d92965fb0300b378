// Clock gate for one branch, held open while the domain is in reset.
module ocs_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset_active,
  input  logic test_enable,
  output logic gated_clk
);

  logic gate_enable;

  // Open during reset so that gated flops see their synchronous reset
  assign gate_enable = enable | reset_active;

  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
