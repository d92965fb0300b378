// Stage A: candidate and density intake, distance scoring and the pair sort.
module ocs_capture
  import onega_cs_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset_active,
  input  logic                            test_enable,

  // CANDIDATES
  input  logic                            cand_tvalid,
  output logic                            cand_tready,
  input  logic [63:0]                     cand_tdata,
  input  logic                            cand_tlast,

  // DENSITIES
  input  logic                            rho_valid,
  output logic                            rho_ready,
  input  logic [31:0]                     rho_data,
  input  logic [15:0]                     ghost_area,

  // HAND-OFF TO STAGE B
  output logic                            a_event_valid,
  input  logic                            b_take,
  output logic                            a_event_half,
  output logic [STRIPS-1:0][5:0]          a_particle_count,
  output logic [STRIPS-1:0][6:0]          a_list_words,
  input  logic [4:0]                      pt_index,
  output logic [STRIPS-1:0][15:0]         pt_value,
  input  logic                            pt_release,
  input  logic                            cell_half,
  input  logic [STRIPS-1:0][4:0]          cell_index,
  output logic [STRIPS-1:0][13:0]         cell_value,
  output logic [1:0][BANDS-1:0][15:0]     start_value,
  input  logic                            b_loop_done,
  input  logic                            b_loop_half,
  input  logic                            c_done,

  // PAIR MEMORY WRITE PORTS
  output logic [STRIPS-1:0]               pm_write_enable,
  output logic [STRIPS-1:0][6:0]          pm_write_address,
  output logic [STRIPS-1:0][63:0]         pm_write_data,
  output logic [STRIPS-1:0][63:0]         pm_write_mask,

  // RECORD WRITES
  output logic                            rec_write_valid,
  output logic [1:0]                      rec_write_slot,
  output logic [6:0]                      rec_write_index,
  output logic [63:0]                     rec_write_data,
  output logic [2:0][7:0]                 rec_count,

  // REGISTERS
  output logic                            event_in_pulse,
  output logic                            cand_drop_pulse,
  output logic                            rho_drop_pulse,
  output logic                            rho_damage_pulse,
  output logic                            rho_synced,
  output logic                            a_busy
);

  // EVENT CONTROL
  typedef enum logic [1:0] {
    EVENT_IDLE,
    EVENT_RUN,
    EVENT_WAIT
  } event_state_t;

  event_state_t      event_state;
  logic              event_start;                  // pulse, first cycle of an event
  logic [1:0]        event_slot;                   // record slot, event number mod 3
  logic [1:0]        oldest_slot;                  // next slot that stage C frees
  logic [2:0]        record_busy;
  logic [1:0]        half_busy;                    // cell copy, pair half and set of stage B
  logic              pt_held;                      // pT array waits for stage B's start window
  logic [1:0]        sets_ready;                   // closed density sets not yet given to an event
  logic [STRIPS-1:0] strip_active;
  logic [STRIPS-1:0] strip_done;
  logic              can_start;
  logic              event_end;
  logic              set_closed;
  logic              words_seen;
  logic              intake_closed;
  logic              slot_busy;

  always_comb begin
    slot_busy = 1'b0;
    for (int slot = 0; slot < 3; slot++) begin
      if (event_slot == 2'(slot)) begin
        slot_busy = record_busy[slot];
      end
    end
  end

  assign can_start = ~pt_held & ~slot_busy & ~half_busy[a_event_half];
  assign event_end = (event_state == EVENT_RUN) & ~event_start & (strip_active == '0) & intake_closed
                     & (sets_ready != 2'd0);

  always_ff @(posedge clk) begin
    if (reset_active) begin
      event_state <= EVENT_IDLE;
      event_start <= 1'b0;
      a_event_valid <= 1'b0;
      a_event_half <= 1'b0;
      event_slot <= 2'd0;
      strip_active <= '0;
    end else begin
      event_start <= 1'b0;
      case (event_state)
        EVENT_IDLE: begin
          if (can_start) begin
            event_state <= EVENT_RUN;
            event_start <= 1'b1;
            strip_active <= '1;
          end
        end
        EVENT_RUN: begin
          if (!event_start) begin
            strip_active <= strip_active & ~strip_done;
          end
          if (event_end) begin
            event_state <= EVENT_WAIT;
            a_event_valid <= 1'b1;
          end
        end
        default: begin
          if (b_take) begin
            event_state <= EVENT_IDLE;
            a_event_valid <= 1'b0;
            a_event_half <= ~a_event_half;
            event_slot <= (event_slot == 2'd2) ? 2'd0 : event_slot + 2'd1;
          end
        end
      endcase
    end
  end

  // RESOURCES HELD BY LATER STAGES
  always_ff @(posedge clk) begin
    if (reset_active) begin
      pt_held <= 1'b0;
      record_busy <= '0;
      oldest_slot <= 2'd0;
      half_busy <= '0;
    end else begin
      if (event_state == EVENT_IDLE && can_start) begin
        pt_held <= 1'b1;
      end else if (pt_release) begin
        pt_held <= 1'b0;
      end
      for (int slot = 0; slot < 3; slot++) begin
        if (event_state == EVENT_IDLE && can_start && event_slot == 2'(slot)) begin
          record_busy[slot] <= 1'b1;
        end else if (c_done && oldest_slot == 2'(slot)) begin
          record_busy[slot] <= 1'b0;
        end
      end
      if (c_done) begin
        oldest_slot <= (oldest_slot == 2'd2) ? 2'd0 : oldest_slot + 2'd1;
      end
      for (int half = 0; half < 2; half++) begin
        if (event_state == EVENT_IDLE && can_start && a_event_half == half[0]) begin
          half_busy[half] <= 1'b1;
        end else if (b_loop_done && b_loop_half == half[0]) begin
          half_busy[half] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_active) begin
      sets_ready <= 2'd0;
    end else begin
      sets_ready <= sets_ready + 2'(set_closed) - 2'(event_end);
    end
  end

  assign a_busy = (event_state == EVENT_WAIT) | ((event_state == EVENT_RUN) & words_seen);

  // CANDIDATE INTAKE
  logic [STRIPS-1:0][4:0]  particle_index;
  logic [STRIPS-1:0][23:0] particle_data;

  ocs_cand_intake u_cand_intake (
    .clk             (clk),
    .reset_active    (reset_active),
    .test_enable     (test_enable),
    .event_start     (event_start),
    .event_half      (a_event_half),
    .event_slot      (event_slot),
    .words_seen      (words_seen),
    .intake_closed   (intake_closed),
    .strip_count     (a_particle_count),
    .event_in_pulse  (event_in_pulse),
    .cand_drop_pulse (cand_drop_pulse),
    .cand_tvalid     (cand_tvalid),
    .cand_tready     (cand_tready),
    .cand_tdata      (cand_tdata),
    .cand_tlast      (cand_tlast),
    .rec_write_valid (rec_write_valid),
    .rec_write_slot  (rec_write_slot),
    .rec_write_index (rec_write_index),
    .rec_write_data  (rec_write_data),
    .rec_count       (rec_count),
    .particle_index  (particle_index),
    .particle_data   (particle_data),
    .pt_index        (pt_index),
    .pt_value        (pt_value),
    .cell_half       (cell_half),
    .cell_index      (cell_index),
    .cell_value      (cell_value)
  );

  // DENSITY INTAKE
  ocs_rho_intake u_rho_intake (
    .clk              (clk),
    .reset_active     (reset_active),
    .test_enable      (test_enable),
    .rho_valid        (rho_valid),
    .rho_ready        (rho_ready),
    .rho_data         (rho_data),
    .ghost_area       (ghost_area),
    .b_loop_done      (b_loop_done),
    .b_loop_half      (b_loop_half),
    .set_closed       (set_closed),
    .start_value      (start_value),
    .rho_synced       (rho_synced),
    .rho_drop_pulse   (rho_drop_pulse),
    .rho_damage_pulse (rho_damage_pulse)
  );

  // DISTANCE AND SORT, one pair of units per strip behind its own clock gate
  // A strip's gate opens at the start of the event and closes once its last pair word is written.
  for (genvar strip = 0; strip < STRIPS; strip++) begin : g_strip
    logic                                strip_clk;
    logic                                advance;
    logic                                count_done;
    logic                                place_issued;
    logic                                place_start;
    logic                                group_valid;
    logic [4:0]                          group_index;
    logic [1:0]                          group_number;
    logic [DIST_POSITIONS-1:0]           lane_valid;
    logic [DIST_POSITIONS-1:0][4:0]      lane_key;

    ocs_clock_gate u_gate (
      .clk          (clk),
      .enable       (strip_active[strip]),
      .reset_active (reset_active),
      .test_enable  (test_enable),
      .gated_clk    (strip_clk)
    );

    ocs_distance u_distance (
      .clk            (strip_clk),
      .reset_active   (reset_active),
      .event_start    (event_start),
      .stored_count   (a_particle_count[strip]),
      .intake_closed  (intake_closed),
      .place_start    (place_start),
      .advance        (advance),
      .count_done     (count_done),
      .place_issued   (place_issued),
      .particle_index (particle_index[strip]),
      .particle_data  (particle_data[strip]),
      .group_valid    (group_valid),
      .group_index    (group_index),
      .group_number   (group_number),
      .lane_valid     (lane_valid),
      .lane_key       (lane_key)
    );

    ocs_sort u_sort (
      .clk              (strip_clk),
      .reset_active     (reset_active),
      .test_enable      (test_enable),
      .event_start      (event_start),
      .event_half       (a_event_half),
      .particle_count   (a_particle_count[strip]),
      .group_valid      (group_valid),
      .group_index      (group_index),
      .group_number     (group_number),
      .lane_valid       (lane_valid),
      .lane_key         (lane_key),
      .advance          (advance),
      .count_done       (count_done),
      .place_issued     (place_issued),
      .place_start      (place_start),
      .strip_done       (strip_done[strip]),
      .list_words       (a_list_words[strip]),
      .pm_write_enable  (pm_write_enable[strip]),
      .pm_write_address (pm_write_address[strip]),
      .pm_write_data    (pm_write_data[strip]),
      .pm_write_mask    (pm_write_mask[strip])
    );
  end

endmodule
