// Distance unit of one strip: count and place passes over its particles.
module ocs_distance
  import onega_cs_pkg::*;
(
  input  logic                                 clk,            // gated, runs during stage A
  input  logic                                 reset_active,

  // PASS CONTROL
  input  logic                                 event_start,
  input  logic [5:0]                           stored_count,   // particles in the arrays so far
  input  logic                                 intake_closed,
  input  logic                                 place_start,    // pulse from the sort
  input  logic                                 advance,        // the pipeline may move
  output logic                                 count_done,     // count pass scored and counted
  output logic                                 place_issued,   // place pass scored and handed over

  // ARRAY READ
  output logic [4:0]                           particle_index,
  input  logic [23:0]                          particle_data,

  // SCORED GROUP
  output logic                                 group_valid,
  output logic [4:0]                           group_index,
  output logic [1:0]                           group_number,
  output logic [DIST_POSITIONS-1:0]            lane_valid,
  output logic [DIST_POSITIONS-1:0][4:0]       lane_key
);

  localparam int LAST_GROUP = DIST_CYCLES - 1;

  // PASS STATE
  // The count pass follows the intake particle by particle, so only the place pass waits for the last word.
  typedef enum logic [1:0] {
    PASS_COUNT,
    PASS_WAIT,
    PASS_PLACE
  } pass_t;

  pass_t      pass;
  logic [5:0] next_particle;
  logic [1:0] next_group;
  logic       issue;
  logic       issue_end;
  logic       pipeline_empty;
  logic [4:1] stage_valid;

  assign issue = advance & (pass != PASS_WAIT) & (next_particle < stored_count);
  assign issue_end = (next_particle == stored_count) & intake_closed;
  assign pipeline_empty = (stage_valid == '0);
  assign particle_index = next_particle[4:0];

  always_ff @(posedge clk) begin
    if (reset_active) begin
      pass <= PASS_WAIT;
      count_done <= 1'b0;
      place_issued <= 1'b0;
    end else if (event_start) begin
      pass <= PASS_COUNT;
      count_done <= 1'b0;
      place_issued <= 1'b0;
    end else if (place_start) begin
      pass <= PASS_PLACE;
    end else if (pass == PASS_COUNT && issue_end && pipeline_empty) begin
      pass <= PASS_WAIT;
      count_done <= 1'b1;
    end else if (pass == PASS_PLACE && issue_end && pipeline_empty) begin
      pass <= PASS_WAIT;
      place_issued <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (event_start || place_start) begin
      next_particle <= '0;
      next_group <= '0;
    end else if (issue) begin
      if (next_group == 2'(LAST_GROUP)) begin
        next_particle <= next_particle + 6'd1;
        next_group <= '0;
      end else begin
        next_group <= next_group + 2'd1;
      end
    end
  end

  // PIPELINE CONTROL
  logic [4:0] stage_index [1:4];
  logic [1:0] stage_group [1:4];

  always_ff @(posedge clk) begin
    if (reset_active || event_start) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[3:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_index[1] <= next_particle[4:0];
      stage_group[1] <= next_group;
      for (int stage = 2; stage <= 4; stage++) begin
        stage_index[stage] <= stage_index[stage - 1];
        stage_group[stage] <= stage_group[stage - 1];
      end
    end
  end

  // PARTICLE REGISTER
  logic [23:0] particle;

  always_ff @(posedge clk) begin
    if (advance) begin
      particle <= particle_data;
    end
  end

  // SCORING, one circuit per position scored in a cycle
  for (genvar lane = 0; lane < DIST_POSITIONS; lane++) begin : g_lane
    ocs_score #(
      .LANE (lane)
    ) u_score (
      .clk      (clk),
      .advance  (advance),
      .group    (stage_group[1]),
      .particle (particle),
      .key      (lane_key[lane])
    );

    assign lane_valid[lane] = stage_valid[4] & (int'(stage_group[4]) * DIST_POSITIONS + lane < WINDOW);
  end

  assign group_valid = stage_valid[4];
  assign group_index = stage_index[4];
  assign group_number = stage_group[4];

endmodule
