// Two-flop synchronizer into the destination clock domain.
module ocs_sync2 (
  input  logic clk,
  input  logic reset_active,
  input  logic async_in,
  output logic sync_out
);

  logic stage1;

  always_ff @(posedge clk) begin
    if (reset_active) begin
      stage1 <= 1'b0;
      sync_out <= 1'b0;
    end else begin
      stage1 <= async_in;
      sync_out <= stage1;
    end
  end

endmodule
