// Pipelined product of a density and the ghost area, upper half only.
module ocs_area_multiplier #(
  parameter int TAG_WIDTH = 4
) (
  input  logic                 clk,
  input  logic                 reset_active,

  input  logic                 in_valid,
  input  logic [15:0]          rho,
  input  logic [15:0]          area,
  input  logic [TAG_WIDTH-1:0] in_tag,

  output logic                 out_valid,     // two cycles after in_valid
  output logic [15:0]          out_value,     // (rho * area) >> 16
  output logic [TAG_WIDTH-1:0] out_tag
);

  // OPERANDS
  logic                 operand_valid;
  logic [15:0]          operand_rho;
  logic [15:0]          operand_area;
  logic [TAG_WIDTH-1:0] operand_tag;

  always_ff @(posedge clk) begin
    if (reset_active) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_rho <= rho;
    operand_area <= area;
    operand_tag <= in_tag;
  end

  // PARTIAL PRODUCTS, one per four bits of the area
  logic                 partial_valid;
  logic [3:0][19:0]     partial;
  logic [TAG_WIDTH-1:0] partial_tag;

  always_ff @(posedge clk) begin
    if (reset_active) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int nibble = 0; nibble < 4; nibble++) begin
      partial[nibble] <= 20'(operand_rho) * 20'(operand_area[4 * nibble +: 4]);
    end
    partial_tag <= operand_tag;
  end

  // SUM
  logic [31:0] product;

  assign product = 32'(partial[0]) + (32'(partial[1]) << 4) + (32'(partial[2]) << 8) + (32'(partial[3]) << 12);

  // The largest product is 0xFFFE0001, so the upper half never needs the saturation to 0xFFFF.
  assign out_valid = partial_valid;
  assign out_value = 16'(product >> 16);
  assign out_tag = partial_tag;

endmodule
