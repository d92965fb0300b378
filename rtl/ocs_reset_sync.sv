// Reset synchronizer: asserts at once, releases after two clock edges.
module ocs_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_active
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In test mode the tester drives reset straight from the pin
  assign reset_active = scan_mode ? !reset_n_in : !stage2;

endmodule
