// Transfer lane with forwarding, compare and subtract, and two result stages.
module ocs_lane
  import onega_cs_pkg::*;
(
  input  logic               clk,
  input  logic               reset_active,

  // ISSUED PAIR
  input  logic               issue_valid,
  input  logic [4:0]         issue_particle,
  input  logic [4:0]         issue_row,
  input  logic [4:0]         issue_column,
  input  logic [15:0]        issue_start_value,
  input  logic               issue_use_start,
  input  logic [2:0]         issue_bank_select,
  input  logic [2:0]         issue_particle_select,
  input  logic [8:0]         issue_word_select,

  // MEMORY READ DATA
  input  logic [15:0]        particle_read_data,
  input  logic [2:0][63:0]   ghost_read_data,      // banks of lane - 1, lane, lane + 1

  // FORWARDED WORDS OF ALL LANES
  input  logic [3:0][63:0]   stage1_word,
  input  logic [3:0][63:0]   stage2_word,

  // RESULT STAGE 1
  output logic               result_valid,
  output logic [4:0]         result_particle,
  output logic [4:0]         result_row,
  output logic [4:0]         result_column,
  output logic [15:0]        result_residual,
  output logic [63:0]        result_word,

  // RESULT STAGE 2
  output logic [63:0]        held_word
);

  logic [15:0] held_residual;

  // PARTICLE VALUE
  logic [15:0] particle_value;

  always_comb begin
    particle_value = ({16{issue_particle_select[0]}} & result_residual)
                   | ({16{issue_particle_select[1]}} & held_residual)
                   | ({16{issue_particle_select[2]}} & particle_read_data);
  end

  // GHOST WORD
  // Selects are one-hot and registered at issue, so the forwarded words pass
  // a single AND-OR level ahead of the field select and the subtractors.
  logic [63:0] memory_word;
  logic [63:0] ghost_word;
  logic [15:0] ghost_field;
  logic [15:0] ghost_value;

  always_comb begin
    memory_word = '0;
    for (int k = 0; k < 3; k++) begin
      memory_word = memory_word | ({64{issue_bank_select[k]}} & ghost_read_data[k]);
    end

    ghost_word = {64{issue_word_select[8]}} & memory_word;
    for (int r = 0; r < 4; r++) begin
      ghost_word = ghost_word
                 | ({64{issue_word_select[r]}} & stage1_word[r])
                 | ({64{issue_word_select[4 + r]}} & stage2_word[r]);
    end
  end

  // Fields are picked with constant slices, since a part-select at a run-time
  // offset is written out by the mutation and coverage front end in a form
  // that Verilator reads as zero.
  always_comb begin
    ghost_field = '0;
    for (int field = 0; field < 4; field++) begin
      if (issue_column[1:0] == 2'(field)) begin
        ghost_field = ghost_word[16 * field +: 16];
      end
    end
  end
  assign ghost_value = issue_use_start ? issue_start_value : ghost_field;

  // TRANSFER
  logic [16:0] particle_minus_ghost;
  logic [15:0] ghost_minus_particle;
  logic        ghost_larger;
  logic [15:0] particle_after;
  logic [15:0] ghost_after;
  logic [63:0] word_after;

  assign particle_minus_ghost = {1'b0, particle_value} - {1'b0, ghost_value};
  assign ghost_minus_particle = ghost_value - particle_value;
  assign ghost_larger = particle_minus_ghost[16];
  assign particle_after = ghost_larger ? 16'd0 : particle_minus_ghost[15:0];
  assign ghost_after = ghost_larger ? ghost_minus_particle : 16'd0;

  always_comb begin
    for (int field = 0; field < 4; field++) begin
      if (issue_column[1:0] == 2'(field)) begin
        word_after[16 * field +: 16] = ghost_after;
      end else begin
        word_after[16 * field +: 16] = ghost_word[16 * field +: 16];
      end
    end
  end

  // RESULT STAGES
  always_ff @(posedge clk) begin
    if (reset_active) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_particle <= issue_particle;
    result_row <= issue_row;
    result_column <= issue_column;
    result_residual <= particle_after;
    result_word <= word_after;
    held_residual <= result_residual;
    held_word <= result_word;
  end

endmodule
