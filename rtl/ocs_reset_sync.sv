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

  // In test mode the tester drives reset straight from the pin. The pin's term is kept as a net
  // of its own, so that with scan_mode low no logic path runs from the pin past the synchronizer.
  (* keep *) logic bypass_reset;
  logic released_reset;

  assign bypass_reset = scan_mode & !reset_n_in;
  assign released_reset = !scan_mode & !stage2;
  assign reset_active = bypass_reset | released_reset;

endmodule
