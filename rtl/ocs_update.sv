// Stage B of Onega-CS, the update loop of the four strips and the readout of their residuals.
module ocs_update
  import onega_cs_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_active,
  input  logic                  test_enable,

  // HAND-OFF FROM STAGE A
  input  logic                  a_event_valid,
  input  logic                  a_event_half,
  input  logic [3:0][5:0]       a_particle_count,
  input  logic [3:0][6:0]       a_list_words,
  output logic                  b_take,

  output logic [4:0]            pt_index,
  input  logic [3:0][15:0]      pt_value,
  output logic                  pt_release,

  output logic                  cell_half,
  output logic [3:0][4:0]       cell_index,
  input  logic [3:0][13:0]      cell_value,

  input  logic [1:0][7:0][15:0] start_value,

  output logic [3:0]            pm_read_enable,
  output logic [3:0][6:0]       pm_read_address,
  input  logic [3:0][63:0]      pm_read_data,

  output logic                  b_loop_done,
  output logic                  b_loop_half,

  // READOUT TO STAGE C
  input  logic                  resid_buffer_free,
  output logic                  ro_valid,
  output logic [4:0]            ro_index,
  output logic [3:0][15:0]      ro_value,
  output logic                  ro_done,

  // STATUS
  output logic                  unreached_valid,
  output logic [10:0]           unreached_count,
  output logic                  b_busy
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_START,
    PHASE_WAIT,
    PHASE_LOOP,
    PHASE_DRAIN
  } phase_t;

  phase_t           phase;
  logic [4:0]       start_count;
  logic [8:0]       issue_count;
  logic [1:0]       drain_count;
  logic             event_half;
  logic [3:0][6:0]  list_words;
  logic [10:0]      pairs_left;
  logic             loop_done;
  logic             loop_may_start;
  logic             all_lists_done;

  logic             readout_pending;
  logic             readout_read;
  logic [4:0]       readout_index;
  logic             readout_half;
  logic             readout_data_valid;              // particle read data of the readout arrives
  logic [4:0]       readout_data_index;

  logic             pt_write_valid;
  logic [4:0]       pt_write_index;
  logic [3:0][15:0] pt_write_value;

  // LANE CLOCK
  logic lane_clk;
  logic lane_clock_enable;

  assign lane_clock_enable = b_take
                          || (phase != PHASE_IDLE)
                          || readout_read
                          || readout_data_valid;

  ocs_clock_gate u_lane_gate (
    .clk          (clk),
    .enable       (lane_clock_enable),
    .reset_active (reset_active),
    .test_enable  (test_enable),
    .gated_clk    (lane_clk)
  );

  // EVENT CONTROL
  logic [7:0] particle_total;

  assign b_take = a_event_valid && (phase == PHASE_IDLE) && !reset_active;
  assign loop_done = (phase == PHASE_DRAIN) && (drain_count == 2'd2);
  // The loop shares each particle read port with the readout of the previous event.
  assign loop_may_start = !readout_pending && (!readout_read || (readout_index == 5'd31));
  assign particle_total = {2'b0, a_particle_count[0]} + {2'b0, a_particle_count[1]}
                        + {2'b0, a_particle_count[2]} + {2'b0, a_particle_count[3]};

  always_ff @(posedge clk) begin
    if (reset_active) begin
      phase <= PHASE_IDLE;
      start_count <= '0;
      issue_count <= '0;
      drain_count <= '0;
      pt_release <= 1'b0;
    end else begin
      pt_release <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          if (b_take) begin
            phase <= PHASE_START;
            start_count <= 5'd1;
          end
        end
        PHASE_START: begin
          start_count <= start_count + 5'd1;
          if (start_count == 5'd31) begin
            phase <= PHASE_WAIT;
            pt_release <= 1'b1;
          end
        end
        PHASE_WAIT: begin
          if (loop_may_start) begin
            phase <= PHASE_LOOP;
            issue_count <= '0;
          end
        end
        PHASE_LOOP: begin
          // With nothing left to issue this cycle already counts as the first drain cycle.
          if (all_lists_done) begin
            phase <= PHASE_DRAIN;
            drain_count <= 2'd1;
          end else if (issue_count == 9'(UPDATE_BUDGET - 1)) begin
            phase <= PHASE_DRAIN;
            drain_count <= 2'd0;
          end else begin
            issue_count <= issue_count + 9'd1;
          end
        end
        PHASE_DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd2) begin
            phase <= PHASE_IDLE;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // EVENT STATE
  logic [3:0] issue_valid;

  always_ff @(posedge clk) begin
    if (reset_active) begin
      event_half <= 1'b0;
      pairs_left <= '0;
    end else if (b_take) begin
      event_half <= a_event_half;
      pairs_left <= {particle_total, 3'b0} + {3'b0, particle_total};
    end else if ((phase == PHASE_LOOP) || (phase == PHASE_DRAIN)) begin
      pairs_left <= pairs_left - {10'b0, issue_valid[0]} - {10'b0, issue_valid[1]}
                               - {10'b0, issue_valid[2]} - {10'b0, issue_valid[3]};
    end
  end

  always_ff @(posedge clk) begin
    if (b_take) begin
      list_words <= a_list_words;
    end
  end

  assign b_loop_done = loop_done;
  assign b_loop_half = event_half;
  assign unreached_valid = loop_done;
  assign unreached_count = pairs_left;
  assign cell_half = event_half;

  // START WINDOW
  // The pT values are registered before the write, so the last write lands one
  // edge after the window closes. The loop reads no earlier than that edge.
  assign pt_index = start_count;

  always_ff @(posedge clk) begin
    if (reset_active) begin
      pt_write_valid <= 1'b0;
      pt_write_index <= '0;
    end else begin
      pt_write_valid <= b_take || (phase == PHASE_START);
      pt_write_index <= start_count;
    end
  end

  always_ff @(posedge lane_clk) begin
    pt_write_value <= pt_value;
  end

  // READOUT
  always_ff @(posedge clk) begin
    if (reset_active) begin
      readout_pending <= 1'b0;
      readout_read <= 1'b0;
      readout_index <= '0;
      readout_half <= 1'b0;
      readout_data_valid <= 1'b0;
      readout_data_index <= '0;
      ro_valid <= 1'b0;
      ro_index <= '0;
      ro_done <= 1'b0;
    end else begin
      if (loop_done) begin
        readout_pending <= 1'b1;
        readout_half <= event_half;
      end else if (readout_pending && resid_buffer_free) begin
        readout_pending <= 1'b0;
        readout_read <= 1'b1;
        readout_index <= '0;
      end
      if (readout_read) begin
        readout_index <= readout_index + 5'd1;
        if (readout_index == 5'd31) begin
          readout_read <= 1'b0;
        end
      end
      readout_data_valid <= readout_read;
      readout_data_index <= readout_index;
      ro_valid <= readout_data_valid;
      ro_index <= readout_data_index;
      ro_done <= readout_data_valid && (readout_data_index == 5'd31);
    end
  end

  assign b_busy = (phase != PHASE_IDLE)
               || readout_pending
               || readout_read
               || readout_data_valid
               || ro_valid;

  // STRIP SIGNALS
  logic [3:0]        head_valid;
  logic [3:0][4:0]   head_particle;
  logic [3:0][4:0]   head_row;
  logic [3:0][4:0]   head_column;
  logic [3:0][3:0]   head_bin;
  logic [3:0]        head_touched;
  logic [3:0]        list_done;
  logic [3:0]        grant;

  logic [3:0][4:0]   issue_particle;
  logic [3:0][4:0]   issue_row;
  logic [3:0][4:0]   issue_column;
  logic [3:0][15:0]  issue_start_value;
  logic [3:0]        issue_use_start;
  logic [3:0][2:0]   issue_bank_select;
  logic [3:0][2:0]   issue_particle_select;
  logic [3:0][8:0]   issue_word_select;

  logic [3:0]        result_valid;
  logic [3:0][4:0]   result_particle;
  logic [3:0][4:0]   result_row;
  logic [3:0][4:0]   result_column;
  logic [3:0][15:0]  result_residual;
  logic [3:0][63:0]  result_word;
  logic [3:0][63:0]  held_word;

  logic [3:0]        ghost_read_enable;
  logic [3:0][5:0]   ghost_read_address;
  logic [3:0][63:0]  ghost_read_data;
  logic [3:0]        ghost_write_enable;
  logic [3:0][5:0]   ghost_write_address;
  logic [3:0][63:0]  ghost_write_data;
  logic [3:0][63:0]  ghost_write_mask;
  logic [3:0][3:0]   bank_touched;                   // [bank][lane]

  logic [3:0]        particle_read_enable;
  logic [3:0][5:0]   particle_read_address;
  logic [3:0][63:0]  particle_read_data;
  logic [3:0]        particle_write_enable;
  logic [3:0][5:0]   particle_write_address;
  logic [3:0][63:0]  particle_write_data;
  logic [3:0][63:0]  particle_write_mask;

  logic              fetch_enable;

  assign fetch_enable = (phase == PHASE_START) || (phase == PHASE_WAIT) || (phase == PHASE_LOOP);

  always_comb begin
    all_lists_done = &list_done;
    for (int s = 0; s < 4; s++) begin
      head_touched[s] = bank_touched[0][s] || bank_touched[1][s]
                     || bank_touched[2][s] || bank_touched[3][s];
    end
  end

  // ISSUE STAGE
  ocs_issue u_issue (
    .clk                   (lane_clk),
    .reset_active          (reset_active),
    .issue_enable          (phase == PHASE_LOOP),
    .start_value           (start_value[event_half]),
    .head_valid            (head_valid),
    .head_particle         (head_particle),
    .head_row              (head_row),
    .head_column           (head_column),
    .head_bin              (head_bin),
    .head_touched          (head_touched),
    .grant                 (grant),
    .ghost_read_enable     (ghost_read_enable),
    .ghost_read_address    (ghost_read_address),
    .result_valid          (result_valid),
    .result_particle       (result_particle),
    .result_row            (result_row),
    .result_column         (result_column),
    .issue_valid           (issue_valid),
    .issue_particle        (issue_particle),
    .issue_row             (issue_row),
    .issue_column          (issue_column),
    .issue_start_value     (issue_start_value),
    .issue_use_start       (issue_use_start),
    .issue_bank_select     (issue_bank_select),
    .issue_particle_select (issue_particle_select),
    .issue_word_select     (issue_word_select)
  );

  // STRIPS
  for (genvar s = 0; s < 4; s++) begin : g_strip
    logic [2:0][63:0] lane_ghost_data;

    ocs_decode u_decode (
      .clk             (lane_clk),
      .reset_active    (reset_active),
      .test_enable     (test_enable),
      .start           (b_take),
      .fetch_enable    (fetch_enable),
      .half            (event_half),
      .list_words      (list_words[s]),
      .pm_read_enable  (pm_read_enable[s]),
      .pm_read_address (pm_read_address[s]),
      .pm_read_data    (pm_read_data[s]),
      .cell_index      (cell_index[s]),
      .cell_value      (cell_value[s]),
      .pop             (grant[s]),
      .head_valid      (head_valid[s]),
      .head_particle   (head_particle[s]),
      .head_row        (head_row[s]),
      .head_column     (head_column[s]),
      .head_bin        (head_bin[s]),
      .list_done       (list_done[s])
    );

    assign lane_ghost_data[0] = (s > 0) ? ghost_read_data[(s + 3) % 4] : 64'b0;
    assign lane_ghost_data[1] = ghost_read_data[s];
    assign lane_ghost_data[2] = (s < 3) ? ghost_read_data[(s + 1) % 4] : 64'b0;

    ocs_lane u_lane (
      .clk                   (lane_clk),
      .reset_active          (reset_active),
      .issue_valid           (issue_valid[s]),
      .issue_particle        (issue_particle[s]),
      .issue_row             (issue_row[s]),
      .issue_column          (issue_column[s]),
      .issue_start_value     (issue_start_value[s]),
      .issue_use_start       (issue_use_start[s]),
      .issue_bank_select     (issue_bank_select[s]),
      .issue_particle_select (issue_particle_select[s]),
      .issue_word_select     (issue_word_select[s]),
      .particle_read_data    (particle_read_data[s][15:0]),
      .ghost_read_data       (lane_ghost_data),
      .stage1_word           (result_word),
      .stage2_word           (held_word),
      .result_valid          (result_valid[s]),
      .result_particle       (result_particle[s]),
      .result_row            (result_row[s]),
      .result_column         (result_column[s]),
      .result_residual       (result_residual[s]),
      .result_word           (result_word[s]),
      .held_word             (held_word[s])
    );

    ocs_ghost_bank #(
      .BANK (s)
    ) u_ghost_bank (
      .clk           (lane_clk),
      .reset_active  (reset_active),
      .test_enable   (test_enable),
      .clear         (b_take),
      .head_row      (head_row),
      .head_column   (head_column),
      .head_touched  (bank_touched[s]),
      .issue_valid   (issue_valid),
      .issue_row     (issue_row),
      .issue_column  (issue_column),
      .result_valid  (result_valid),
      .result_row    (result_row),
      .result_column (result_column),
      .result_word   (result_word),
      .write_enable  (ghost_write_enable[s]),
      .write_address (ghost_write_address[s]),
      .write_data    (ghost_write_data[s]),
      .write_mask    (ghost_write_mask[s])
    );

    // PARTICLE MEMORY PORTS
    // The readout and the loop never overlap, nor do the start window and the
    // loop, so each port has one user at a time.
    assign particle_read_enable[s] = readout_read || ((phase == PHASE_LOOP) && head_valid[s]);
    assign particle_read_address[s] = readout_read ? {readout_half, readout_index}
                                                   : {event_half, head_particle[s]};
    assign particle_write_enable[s] = pt_write_valid || result_valid[s];
    assign particle_write_address[s] = pt_write_valid ? {event_half, pt_write_index}
                                                      : {event_half, result_particle[s]};
    assign particle_write_data[s] = {48'b0, pt_write_valid ? pt_write_value[s] : result_residual[s]};
    assign particle_write_mask[s] = pt_write_valid ? {64{1'b1}} : {48'b0, 16'hFFFF};

    ocs_tp_ram64 u_particle_ram (
      .clk           (clk),
      .reset_active  (reset_active),
      .test_enable   (test_enable),
      .read_enable   (particle_read_enable[s]),
      .read_address  (particle_read_address[s]),
      .read_data     (particle_read_data[s]),
      .write_enable  (particle_write_enable[s]),
      .write_address (particle_write_address[s]),
      .write_data    (particle_write_data[s]),
      .write_mask    (particle_write_mask[s])
    );

    ocs_tp_ram64 u_ghost_ram (
      .clk           (clk),
      .reset_active  (reset_active),
      .test_enable   (test_enable),
      .read_enable   (ghost_read_enable[s]),
      .read_address  (ghost_read_address[s]),
      .read_data     (ghost_read_data[s]),
      .write_enable  (ghost_write_enable[s]),
      .write_address (ghost_write_address[s]),
      .write_data    (ghost_write_data[s]),
      .write_mask    (ghost_write_mask[s])
    );

    // READOUT DATA
    always_ff @(posedge lane_clk) begin
      ro_value[s] <= particle_read_data[s][15:0];
    end
  end

  // ASSERTIONS
  for (genvar b = 0; b < 4; b++) begin : g_bank_check
    logic [3:0] bank_grant;

    always_comb begin
      for (int s = 0; s < 4; s++) begin
        bank_grant[s] = grant[s] && (head_column[s][4:3] == 2'(b));
      end
    end

    a_one_lane_per_bank: assert property (
      @(posedge clk) disable iff (reset_active)
      $onehot0(bank_grant)
    );

    for (genvar s = 0; s < 4; s++) begin : g_lane
      // A ghost word from memory must not have been written on the edge that read it.
      a_ghost_word_not_stale: assert property (
        @(posedge clk) disable iff (reset_active)
        (issue_valid[s] && issue_word_select[s][8] && (issue_column[s][4:3] == 2'(b)))
        |-> !($past(ghost_write_enable[b])
              && ($past(ghost_write_address[b]) == {issue_row[s], issue_column[s][2]}))
      );
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_lane_check
    a_particle_not_stale: assert property (
      @(posedge clk) disable iff (reset_active)
      (issue_valid[s] && issue_particle_select[s][2])
      |-> !($past(particle_write_enable[s])
            && ($past(particle_write_address[s]) == {event_half, issue_particle[s]}))
    );

    a_queue_ready: assert property (
      @(posedge clk) disable iff (reset_active)
      (phase == PHASE_LOOP) |-> (head_valid[s] || list_done[s])
    );

    a_one_particle_writer: assert property (
      @(posedge clk) disable iff (reset_active)
      !(pt_write_valid && result_valid[s])
    );
  end

endmodule
