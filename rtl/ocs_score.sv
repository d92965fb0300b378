// Distance bin and bank class of one window position, in three pipeline stages.
module ocs_score
  import onega_cs_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        advance,

  input  logic [1:0]  group,           // position group of the particle in the first stage
  input  logic [23:0] particle,        // {eta_offset, phi_offset, eta_cell, phi_cell, choice}

  output logic [4:0]  key              // {bin, cross bank}, three advances later
);

  // PARTICLE FIELDS
  logic [4:0] eta_offset;
  logic [4:0] phi_offset;
  logic [4:0] eta_cell;
  logic [4:0] phi_cell;
  logic       replace;
  logic       long_phi;
  logic       eta_negative;
  logic       phi_negative;

  assign eta_offset = particle[23:19];
  assign phi_offset = particle[18:14];
  assign eta_cell = particle[13:9];
  assign phi_cell = particle[8:4];
  assign replace = particle[3];
  assign long_phi = particle[2];
  assign eta_negative = particle[1];
  assign phi_negative = particle[0];

  // WINDOW POSITION
  logic [3:0]        position;
  logic signed [2:0] row_step;        // ghost row minus window centre
  logic signed [2:0] column_step;
  logic [3:0]        corner;

  assign position = 4'(int'(group) * DIST_POSITIONS + LANE);

  always_comb begin
    case (position)
      4'd0, 4'd1, 4'd2: row_step = -3'sd1;
      4'd3, 4'd4, 4'd5: row_step = 3'sd0;
      default:          row_step = 3'sd1;
    endcase
    case (position)
      4'd0, 4'd3, 4'd6: column_step = -3'sd1;
      4'd1, 4'd4, 4'd7: column_step = 3'sd0;
      default:          column_step = 3'sd1;
    endcase
  end

  assign corner = (eta_negative ? 4'd6 : 4'd0) + (phi_negative ? 4'd2 : 4'd0);

  // CELL STEPS, particle cell minus ghost cell
  logic signed [2:0] eta_clamp;       // particle cell minus window centre
  logic signed [2:0] phi_clamp;
  logic signed [2:0] eta_step;
  logic signed [2:0] phi_step;

  assign eta_clamp = (eta_cell == 5'd0) ? -3'sd1 : (eta_cell == 5'd31) ? 3'sd1 : 3'sd0;
  assign phi_clamp = (phi_cell == 5'd0) ? -3'sd1 : (phi_cell == 5'd31) ? 3'sd1 : 3'sd0;

  always_comb begin
    if (replace && position == corner) begin
      eta_step = long_phi ? 3'sd0 : (eta_negative ? 3'sd2 : -3'sd2);
      phi_step = long_phi ? (phi_negative ? 3'sd2 : -3'sd2) : 3'sd0;
    end else begin
      eta_step = eta_clamp - row_step;
      phi_step = phi_clamp - column_step;
    end
  end

  // AXIS DISTANCES, 32 * step + offset - 16 in 1/32 cell
  logic signed [7:0] eta_distance;
  logic signed [7:0] phi_distance;
  logic [4:0]        ghost_column;

  assign eta_distance = 8'(eta_step) * 8'sd32 + 8'(signed'({1'b0, eta_offset})) - 8'sd16;
  assign phi_distance = 8'(phi_step) * 8'sd32 + 8'(signed'({1'b0, phi_offset})) - 8'sd16;
  assign ghost_column = phi_cell - 5'(phi_step);

  logic [6:0] eta_magnitude;
  logic [6:0] phi_magnitude;
  logic       cross_bank;

  always_ff @(posedge clk) begin
    if (advance) begin
      eta_magnitude <= 7'(eta_distance < 0 ? -eta_distance : eta_distance);
      phi_magnitude <= 7'(phi_distance < 0 ? -phi_distance : phi_distance);
      cross_bank <= (ghost_column >> 3) != (phi_cell >> 3);
    end
  end

  // SQUARES
  logic [12:0] eta_square;
  logic [12:0] phi_square;
  logic        square_cross;

  always_ff @(posedge clk) begin
    if (advance) begin
      eta_square <= 13'(eta_magnitude) * 13'(eta_magnitude);
      phi_square <= 13'(phi_magnitude) * 13'(phi_magnitude);
      square_cross <= cross_bank;
    end
  end

  // BIN, min(R2 / 288, 15) by comparison with the bin edges
  logic [13:0] radius_square;
  logic [3:0]  bin;

  assign radius_square = 14'(eta_square) + 14'(phi_square);

  always_comb begin
    bin = 4'd0;
    for (int edge_index = 1; edge_index < BINS; edge_index++) begin
      if (radius_square >= 14'(edge_index * BIN_STEP)) begin
        bin = 4'(edge_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      key <= {bin, square_cross};
    end
  end

endmodule
