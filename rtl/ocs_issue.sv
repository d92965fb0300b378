// Issue stage that merges the four lists by bin and resolves bank conflicts.
module ocs_issue
  import onega_cs_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_active,

  // CONTROL
  input  logic                 issue_enable,
  input  logic [7:0][15:0]     start_value,          // bands of the event's half

  // HEAD PAIRS
  input  logic [3:0]           head_valid,
  input  logic [3:0][4:0]      head_particle,
  input  logic [3:0][4:0]      head_row,
  input  logic [3:0][4:0]      head_column,
  input  logic [3:0][3:0]      head_bin,
  input  logic [3:0]           head_touched,         // head ghost already used in this update
  output logic [3:0]           grant,

  // GHOST BANK READ PORTS
  output logic [3:0]           ghost_read_enable,
  output logic [3:0][5:0]      ghost_read_address,

  // RESULT STAGE 1 OF THE LANES
  input  logic [3:0]           result_valid,
  input  logic [3:0][4:0]      result_particle,
  input  logic [3:0][4:0]      result_row,
  input  logic [3:0][4:0]      result_column,

  // ISSUED PAIRS
  output logic [3:0]           issue_valid,
  output logic [3:0][4:0]      issue_particle,
  output logic [3:0][4:0]      issue_row,
  output logic [3:0][4:0]      issue_column,
  output logic [3:0][15:0]     issue_start_value,
  output logic [3:0]           issue_use_start,
  output logic [3:0][2:0]      issue_bank_select,     // one-hot: bank lane-1, lane, lane+1
  output logic [3:0][2:0]      issue_particle_select, // one-hot: stage 1, stage 2, memory
  output logic [3:0][8:0]      issue_word_select      // one-hot: stage 1 lanes, stage 2 lanes, memory
);

  // Lanes 0 and 3 never reach a common bank, so their pairs are never compared.
  function automatic logic lanes_meet(int first, int second);
    return (first - second <= 2) && (second - first <= 2);
  endfunction

  // GRANTS
  logic [3:0]      candidate;
  logic [3:0]      eligible;
  logic [3:0][1:0] bank;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      candidate[s] = issue_enable && head_valid[s];
      bank[s] = head_column[s][4:3];
    end

    for (int s = 0; s < 4; s++) begin
      eligible[s] = candidate[s];
      for (int r = 0; r < 4; r++) begin
        if ((r != s) && candidate[r] && (head_bin[r] < head_bin[s])) begin
          eligible[s] = 1'b0;
        end
      end
    end

    for (int s = 0; s < 4; s++) begin
      grant[s] = eligible[s];
      for (int r = 0; r < s; r++) begin
        if (lanes_meet(r, s) && eligible[r] && (bank[r] == bank[s])) begin
          grant[s] = 1'b0;
        end
      end
    end
  end

  // GHOST READ CROSSBAR
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      ghost_read_enable[b] = 1'b0;
      ghost_read_address[b] = '0;
      for (int s = 0; s < 4; s++) begin
        if ((s >= b - 1) && (s <= b + 1) && grant[s] && (bank[s] == 2'(b))) begin
          ghost_read_enable[b] = 1'b1;
          ghost_read_address[b] = ghost_read_address[b] | {head_row[s], head_column[s][2]};
        end
      end
    end
  end

  // FORWARDING SELECTS
  logic [3:0][2:0] bank_select;
  logic [3:0][2:0] particle_select;
  logic [3:0][8:0] word_select;
  logic [3:0]      ghost_forward;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic particle_stage1;
      logic particle_stage2;
      logic [3:0] word_stage1;
      logic [3:0] word_stage2;
      logic [3:0] ghost_stage1;
      logic [3:0] ghost_stage2;

      for (int k = 0; k < 3; k++) begin
        bank_select[s][k] = ({30'b0, bank[s]} == s - 1 + k);
      end

      particle_stage1 = issue_valid[s] && (issue_particle[s] == head_particle[s]);
      particle_stage2 = result_valid[s] && (result_particle[s] == head_particle[s]);
      particle_select[s] = {!particle_stage1 && !particle_stage2,
                            particle_stage2 && !particle_stage1,
                            particle_stage1};

      for (int r = 0; r < 4; r++) begin
        word_stage1[r] = lanes_meet(r, s)
                      && issue_valid[r]
                      && (issue_row[r] == head_row[s])
                      && (issue_column[r][4:2] == head_column[s][4:2]);
        word_stage2[r] = lanes_meet(r, s)
                      && result_valid[r]
                      && (result_row[r] == head_row[s])
                      && (result_column[r][4:2] == head_column[s][4:2]);
        ghost_stage1[r] = word_stage1[r] && (issue_column[r][1:0] == head_column[s][1:0]);
        ghost_stage2[r] = word_stage2[r] && (result_column[r][1:0] == head_column[s][1:0]);
      end

      word_select[s] = {(word_stage1 == 4'b0) && (word_stage2 == 4'b0),
                        (word_stage1 == 4'b0) ? word_stage2 : 4'b0,
                        word_stage1};
      ghost_forward[s] = (ghost_stage1 != 4'b0) || (ghost_stage2 != 4'b0);
    end
  end

  // ISSUE REGISTER
  always_ff @(posedge clk) begin
    if (reset_active) begin
      issue_valid <= '0;
    end else begin
      issue_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      issue_particle[s] <= head_particle[s];
      issue_row[s] <= head_row[s];
      issue_column[s] <= head_column[s];
      issue_start_value[s] <= start_value[head_row[s][4:2]];
      issue_use_start[s] <= !head_touched[s] && !ghost_forward[s];
      issue_bank_select[s] <= bank_select[s];
      issue_particle_select[s] <= particle_select[s];
      issue_word_select[s] <= word_select[s];
    end
  end

endmodule
