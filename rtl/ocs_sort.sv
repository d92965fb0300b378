// Counting sort of one strip's pairs into its half of the pair memory.
module ocs_sort
  import onega_cs_pkg::*;
(
  input  logic                                 clk,             // gated, runs during stage A
  input  logic                                 reset_active,
  input  logic                                 test_enable,

  // EVENT
  input  logic                                 event_start,
  input  logic                                 event_half,
  input  logic [5:0]                           particle_count,  // checked against the pairs written

  // SCORED GROUPS
  input  logic                                 group_valid,
  input  logic [4:0]                           group_index,
  input  logic [1:0]                           group_number,
  input  logic [DIST_POSITIONS-1:0]            lane_valid,
  input  logic [DIST_POSITIONS-1:0][4:0]       lane_key,
  output logic                                 advance,
  input  logic                                 count_done,
  input  logic                                 place_issued,
  output logic                                 place_start,

  // RESULT
  output logic                                 strip_done,
  output logic [6:0]                           list_words,

  // PAIR MEMORY WRITE PORT
  output logic                                 pm_write_enable,
  output logic [6:0]                           pm_write_address,
  output logic [63:0]                          pm_write_data,
  output logic [63:0]                          pm_write_mask
);

  localparam int KEYS = 2 * BINS;                            // {bin, cross bank}
  localparam int LANES = DIST_POSITIONS;
  localparam int LANE_BITS = $clog2(DIST_POSITIONS);
  localparam int FIELDS = PAIRS_PER_WORD;

  // PHASES
  typedef enum logic [1:0] {
    SORT_COUNT,
    SORT_SETUP,
    SORT_PLACE,
    SORT_DONE
  } phase_t;

  phase_t     phase;
  logic [2:0] setup_step;                                    // two bins a step

  // KEY STATE
  // During the count pass end_word and end_field hold the key's pair count as 6 * word + field.
  // Every key writes only its own elements, on its own gated clock. The linter checks drivers by whole array.
  // The arrays are packed, so that synthesis and the provers keep them as flops and do not read them as a
  // memory with a write port on each key's clock.
  /* verilator lint_off MULTIDRIVEN */
  logic [KEYS-1:0][5:0] word_pointer;
  logic [KEYS-1:0][2:0] fill;                                // next field of the current word
  logic [KEYS-1:0][5:0] end_word;                            // slot just past the key's last pair
  logic [KEYS-1:0][2:0] end_field;
  /* verilator lint_on MULTIDRIVEN */
  logic [KEYS-1:0] full;                                     // word complete, waiting for the write port
  logic [BINS-1:0] cross_present;

  // STAGING WORDS, {particle index, position code} per field
  // The position is kept as its group and lane, so a field needs no adder, and the write turns it back into 0 to 8.
  /* verilator lint_off MULTIDRIVEN */
  logic [KEYS-1:0][FIELDS-1:0][4:0] staging_index;
  logic [KEYS-1:0][FIELDS-1:0][3:0] staging_code;
  /* verilator lint_on MULTIDRIVEN */

  // COUNT PASS
  logic [KEYS-1:0][2:0] group_count;
  logic [KEYS-1:0][3:0] count_total;

  always_comb begin
    for (int key = 0; key < KEYS; key++) begin
      group_count[key] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        group_count[key] += 3'(lane_valid[lane] && lane_key[lane] == 5'(key));
      end
      count_total[key] = 4'(end_field[key]) + 4'(group_count[key]);
    end
  end

  // SETUP, first word of each bin and first slot of each class
  logic [6:0]      setup_first     [3];
  logic [5:0]      setup_pointer      [2][2];                   // [bin of the step][class]
  logic [2:0]      setup_fill      [2][2];
  logic [5:0]      setup_end_word  [2][2];
  logic [2:0]      setup_end_field [2][2];
  logic [1:0]      setup_cross_present;
  logic [6:0]      first_word;

  always_comb begin
    setup_first[0] = first_word;
    for (int part = 0; part < 2; part++) begin
      logic [4:0] own_key;
      logic [4:0] cross_key;
      logic [6:0] own_words;
      logic [6:0] cross_words;
      logic [3:0] field_sum;
      logic [6:0] bin_words;
      logic [6:0] cross_start;

      own_key = {setup_step, part[0], 1'b0};
      cross_key = {setup_step, part[0], 1'b1};
      own_words = 7'(end_word[own_key]);
      cross_words = 7'(end_word[cross_key]);
      field_sum = 4'(end_field[own_key]) + 4'(end_field[cross_key]);
      bin_words = own_words + cross_words + ((field_sum == 4'd0) ? 7'd0 : (field_sum <= 4'd6) ? 7'd1 : 7'd2);
      cross_start = setup_first[part] + own_words;

      setup_pointer[part][0] = 6'(setup_first[part]);
      setup_fill[part][0] = 3'd0;
      setup_end_word[part][0] = 6'(cross_start);
      setup_end_field[part][0] = end_field[own_key];

      setup_pointer[part][1] = 6'(cross_start);
      setup_fill[part][1] = end_field[own_key];
      if (field_sum >= 4'd6) begin
        setup_end_word[part][1] = 6'(cross_start + cross_words + 7'd1);
        setup_end_field[part][1] = 3'(field_sum - 4'd6);
      end else begin
        setup_end_word[part][1] = 6'(cross_start + cross_words);
        setup_end_field[part][1] = 3'(field_sum);
      end

      setup_cross_present[part] = (cross_words != 7'd0) || (end_field[cross_key] != 3'd0);
      setup_first[part + 1] = setup_first[part] + bin_words;
    end
  end

  // GROUP UNDER PLACEMENT AND ITS SKID REGISTER
  logic [LANES-1:0]      pending;
  logic [LANES-1:0][4:0] place_key;
  logic [4:0]            place_index;
  logic [1:0]            place_group;
  logic                  skid_valid;
  logic [LANES-1:0]      skid_lanes;
  logic [LANES-1:0][4:0] skid_key;
  logic [4:0]            skid_index;
  logic [1:0]            skid_group;
  logic                  incoming;

  assign advance = ~skid_valid;
  assign incoming = (phase == SORT_PLACE) & group_valid & ~skid_valid;

  // DRAIN CHOICE
  // A complete staging word waits in place for the write port, one word a cycle. A pair for a waiting word stays
  // in the group register, which holds the group back. The word that held up the group goes first, and its key
  // takes new pairs in the same cycle, because the write reads the word before the edge that refills it.
  logic [KEYS-1:0] blocked;                                  // one-hot key of the first waiting pair
  logic [4:0]      blocked_key;
  logic [KEYS-1:0] bypass;
  logic            drain_blocked;
  logic            drain_valid;
  logic [KEYS-1:0] lowest_full;                              // one-hot
  logic [KEYS-1:0] drained;                                  // one-hot
  logic [4:0]      drain_key;

  always_comb begin
    lowest_full = '0;
    for (int key = KEYS - 1; key >= 0; key--) begin
      if (full[key]) begin
        lowest_full = '0;
        lowest_full[key] = 1'b1;
      end
    end
  end

  assign bypass = blocked & full;
  assign drain_blocked = |bypass;
  assign drain_valid = |full;
  assign drained = drain_blocked ? bypass : lowest_full;

  always_comb begin
    drain_key = '0;
    for (int key = 0; key < KEYS; key++) begin
      if (lowest_full[key]) begin
        drain_key = 5'(key);
      end
    end
    if (drain_blocked) begin
      drain_key = blocked_key;
    end
  end

  // ROOM IN EACH STAGING WORD
  logic [KEYS-1:0][2:0] fill_view;
  logic [KEYS-1:0][2:0] room;
  logic [KEYS-1:0][2:0] pending_count;
  logic [KEYS-1:0][2:0] taken;
  logic [KEYS-1:0]      complete;
  logic [KEYS-1:0]      waiting;
  logic                 consumed;

  always_comb begin
    for (int key = 0; key < KEYS; key++) begin
      logic [2:0] capacity;
      logic [2:0] next_capacity;
      capacity = (word_pointer[key] == end_word[key]) ? end_field[key] : 3'd6;
      next_capacity = (word_pointer[key] + 6'd1 == end_word[key]) ? end_field[key] : 3'd6;
      if (bypass[key]) begin
        fill_view[key] = 3'd0;
        room[key] = next_capacity;
      end else begin
        fill_view[key] = fill[key];
        room[key] = full[key] ? 3'd0 : capacity - fill[key];
      end

      pending_count[key] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        pending_count[key] += 3'(pending[lane] && place_key[lane] == 5'(key));
      end
      taken[key] = (pending_count[key] < room[key]) ? pending_count[key] : room[key];
      complete[key] = (taken[key] != 3'd0) && (taken[key] == room[key]);
      waiting[key] = (pending_count[key] > room[key]);
    end
    consumed = (waiting == '0);
  end

  // PLACEMENT OF THE PENDING PAIRS
  logic [LANES-1:0][2:0] rank;                               // earlier pending pairs of the same key
  logic [LANES-1:0][3:0] field;
  logic [LANES-1:0]      accept;
  logic [KEYS-1:0]       blocked_first;
  logic [4:0]            blocked_first_key;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      rank[lane] = '0;
      for (int earlier = 0; earlier < lane; earlier++) begin
        rank[lane] += 3'(pending[earlier] && place_key[earlier] == place_key[lane]);
      end
      field[lane] = 4'(fill_view[place_key[lane]]) + 4'(rank[lane]);
      accept[lane] = pending[lane] & (rank[lane] < room[place_key[lane]]);
    end
    blocked_first = '0;
    blocked_first_key = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (pending[lane] && !accept[lane]) begin
        blocked_first = '0;
        blocked_first[place_key[lane]] = 1'b1;
        blocked_first_key = place_key[lane];
      end
    end
  end

  // PHASE SEQUENCE
  logic place_finished;

  assign place_finished = place_issued & (pending == '0) & ~skid_valid & (full == '0) & ~pm_write_enable;

  always_ff @(posedge clk) begin
    if (reset_active) begin
      phase <= SORT_DONE;
      strip_done <= 1'b0;
      place_start <= 1'b0;
    end else if (event_start) begin
      phase <= SORT_COUNT;
      strip_done <= 1'b0;
      place_start <= 1'b0;
    end else begin
      place_start <= 1'b0;
      case (phase)
        SORT_COUNT: begin
          if (count_done) begin
            phase <= SORT_SETUP;
          end
        end
        SORT_SETUP: begin
          if (setup_step == 3'd7) begin
            phase <= SORT_PLACE;
            place_start <= 1'b1;
          end
        end
        SORT_PLACE: begin
          if (place_finished) begin
            phase <= SORT_DONE;
            strip_done <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (event_start) begin
      setup_step <= '0;
      first_word <= '0;
    end else if (phase == SORT_SETUP) begin
      setup_step <= setup_step + 3'd1;
      first_word <= setup_first[2];
    end
  end

  always_ff @(posedge clk) begin
    if (phase == SORT_SETUP && setup_step == 3'd7) begin
      list_words <= setup_first[2];
    end
  end

  always_ff @(posedge clk) begin
    if (phase == SORT_SETUP) begin
      for (int part = 0; part < 2; part++) begin
        cross_present[{setup_step, part[0]}] <= setup_cross_present[part];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_active || event_start) begin
      full <= '0;
    end else if (phase == SORT_PLACE) begin
      full <= (full & ~drained) | complete;
    end
  end

  // STAGING WRITES
  logic [KEYS-1:0][FIELDS-1:0]      staging_write;
  logic [KEYS-1:0][FIELDS-1:0][3:0] staging_lane;

  always_comb begin
    for (int key = 0; key < KEYS; key++) begin
      for (int slot = 0; slot < FIELDS; slot++) begin
        staging_write[key][slot] = 1'b0;
        staging_lane[key][slot] = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (accept[lane] && place_key[lane] == 5'(key) && field[lane] == 4'(slot)) begin
            staging_write[key][slot] = 1'b1;
            staging_lane[key][slot] = staging_lane[key][slot] | 4'(lane);
          end
        end
      end
    end
  end

  // KEY CLOCK GATES
  // The enable is built from registers through short logic and is wider than the real write condition, because
  // room, taken and accept settle too late in the cycle for the gate.
  logic [KEYS-1:0] key_scored;                               // a valid lane of the group carries the key
  logic [KEYS-1:0] key_pending;                              // a pending pair carries the key
  logic [KEYS-1:0] key_enable;

  always_comb begin
    for (int key = 0; key < KEYS; key++) begin
      key_scored[key] = 1'b0;
      key_pending[key] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        key_scored[key] |= lane_valid[lane] && lane_key[lane] == 5'(key);
        key_pending[key] |= pending[lane] && place_key[lane] == 5'(key);
      end
      key_enable[key] = event_start
                        | (phase == SORT_COUNT && group_valid && key_scored[key])
                        | (phase == SORT_SETUP && 3'(key / 4) == setup_step)
                        | (phase == SORT_PLACE && (full[key] || key_pending[key]));
    end
  end

  for (genvar key = 0; key < KEYS; key++) begin : g_key
    logic key_clk;

    ocs_clock_gate u_gate (
      .clk          (clk),
      .enable       (key_enable[key]),
      .reset_active (reset_active),
      .test_enable  (test_enable),
      .gated_clk    (key_clk)
    );

    // Pair count, then bounds
    always_ff @(posedge key_clk) begin
      if (event_start) begin
        end_word[key] <= '0;
        end_field[key] <= '0;
      end else if (phase == SORT_COUNT && group_valid) begin
        if (count_total[key] >= 4'd6) begin
          end_word[key] <= end_word[key] + 6'd1;
          end_field[key] <= 3'(count_total[key] - 4'd6);
        end else begin
          end_field[key] <= 3'(count_total[key]);
        end
      end else if (phase == SORT_SETUP && 3'(key / 4) == setup_step) begin
        end_word[key] <= setup_end_word[key / 2 % 2][key % 2];
        end_field[key] <= setup_end_field[key / 2 % 2][key % 2];
      end
    end

    // Current word and field
    always_ff @(posedge key_clk) begin
      if (phase == SORT_SETUP && 3'(key / 4) == setup_step) begin
        word_pointer[key] <= setup_pointer[key / 2 % 2][key % 2];
        fill[key] <= setup_fill[key / 2 % 2][key % 2];
      end else if (phase == SORT_PLACE) begin
        word_pointer[key] <= word_pointer[key] + 6'(drained[key]);
        fill[key] <= (drained[key] ? 3'd0 : fill[key]) + taken[key];
      end
    end

    // Staging word
    always_ff @(posedge key_clk) begin
      for (int slot = 0; slot < FIELDS; slot++) begin
        if (staging_write[key][slot]) begin
          staging_index[key][slot] <= place_index;
          staging_code[key][slot] <= (4'(place_group) << LANE_BITS) | staging_lane[key][slot];
        end
      end
    end
  end

  // GROUP REGISTERS
  always_ff @(posedge clk) begin
    if (reset_active || event_start) begin
      pending <= '0;
      skid_valid <= 1'b0;
      blocked <= '0;
    end else begin
      blocked <= blocked_first;
      if (consumed) begin
        if (skid_valid) begin
          pending <= skid_lanes;
          skid_valid <= 1'b0;
        end else if (incoming) begin
          pending <= lane_valid;
        end else begin
          pending <= '0;
        end
      end else begin
        pending <= pending & ~accept;
        if (incoming) begin
          skid_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    blocked_key <= blocked_first_key;
    if (consumed && skid_valid) begin
      place_key <= skid_key;
      place_index <= skid_index;
      place_group <= skid_group;
    end else if (consumed) begin
      place_key <= lane_key;
      place_index <= group_index;
      place_group <= group_number;
    end
    if (!consumed && incoming) begin
      skid_lanes <= lane_valid;
      skid_key <= lane_key;
      skid_index <= group_index;
      skid_group <= group_number;
    end
  end

  // WRITE WORD
  logic [5:0]        drain_pointer;
  logic [2:0]        drain_fill;
  logic [5:0]        drain_end_word;
  logic [2:0]        drain_end_field;
  logic [5:0]        own_end_word;                          // of the drained key's bin
  logic [2:0]        own_end_field;
  logic              drain_cross_present;                          // the bin has cross pairs
  logic [4:0]        drain_index [FIELDS];
  logic [3:0]        drain_code  [FIELDS];
  logic [2:0]        low_field;
  logic [2:0]        high_field;
  logic [63:0]       write_word;
  logic [FIELDS-1:0] owned;

  always_comb begin
    drain_pointer = '0;
    drain_fill = '0;
    drain_end_word = '0;
    drain_end_field = '0;
    own_end_word = '0;
    own_end_field = '0;
    drain_cross_present = 1'b0;
    for (int slot = 0; slot < FIELDS; slot++) begin
      drain_index[slot] = '0;
      drain_code[slot] = '0;
    end
    for (int key = 0; key < KEYS; key++) begin
      if (drained[key]) begin
        drain_pointer |= word_pointer[key];
        drain_fill |= fill[key];
        drain_end_word |= end_word[key];
        drain_end_field |= end_field[key];
        own_end_word |= end_word[key & ~1];
        own_end_field |= end_field[key & ~1];
        drain_cross_present |= cross_present[key / 2];
        for (int slot = 0; slot < FIELDS; slot++) begin
          drain_index[slot] |= staging_index[key][slot];
          drain_code[slot] |= staging_code[key][slot];
        end
      end
    end
  end

  always_comb begin
    if (drain_key[0]) begin
      low_field = (drain_pointer == own_end_word) ? own_end_field : 3'd0;
      high_field = 3'd6;
    end else begin
      low_field = 3'd0;
      high_field = (drain_pointer == drain_end_word && drain_cross_present) ? drain_end_field : 3'd6;
    end

    write_word = '0;
    write_word[63:60] = drain_key[4:1];
    for (int slot = 0; slot < FIELDS; slot++) begin
      logic [3:0] position;
      position = 4'(int'(drain_code[slot]) / (1 << LANE_BITS) * DIST_POSITIONS
                    + int'(drain_code[slot]) % (1 << LANE_BITS));
      owned[slot] = (3'(slot) >= low_field) && (3'(slot) < high_field);
      if (3'(slot) >= low_field && 3'(slot) < drain_fill) begin
        write_word[10 * slot +: 10] = {1'b1, drain_index[slot], position};
      end
    end
  end

  logic [FIELDS-1:0] write_fields;

  always_ff @(posedge clk) begin
    if (reset_active) begin
      pm_write_enable <= 1'b0;
    end else begin
      pm_write_enable <= (phase == SORT_PLACE) & drain_valid;
    end
  end

  always_ff @(posedge clk) begin
    pm_write_address <= {event_half, drain_pointer};
    pm_write_data <= write_word;
    write_fields <= owned;
  end

  always_comb begin
    pm_write_mask = '0;
    pm_write_mask[63:60] = 4'hF;
    for (int slot = 0; slot < FIELDS; slot++) begin
      pm_write_mask[10 * slot +: 10] = {10{write_fields[slot]}};
    end
  end

`ifndef SYNTHESIS
  // QUEUE AND PAIR CHECKS
  int pairs_written;

  always_ff @(posedge clk) begin
    if (event_start) begin
      pairs_written <= 0;
    end else if (phase == SORT_PLACE && drain_valid) begin
      pairs_written <= pairs_written + int'(drain_fill) - int'(low_field);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_active && phase == SORT_PLACE) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (accept[lane]) begin
          assert (!full[place_key[lane]] || bypass[place_key[lane]])
            else $error("pair placed into staging word %0d while it waits for the write port", place_key[lane]);
          assert (field[lane] < 4'(FIELDS))
            else $error("pair placed past the end of staging word %0d", place_key[lane]);
        end
      end
      if (drain_valid) begin
        assert (drain_fill == ((drain_pointer == drain_end_word) ? drain_end_field : 3'd6))
          else $error("staging word %0d written before it is complete", drain_key);
      end
      if (place_finished) begin
        assert (pairs_written == WINDOW * int'(particle_count))
          else $error("%0d pairs written for %0d particles", pairs_written, particle_count);
      end
    end
  end

  // KEY GATE CHECKS
  // With its gate closed, no branch of a key's update may change its state or write its staging word.
  always_ff @(posedge clk) begin
    if (!reset_active) begin
      for (int key = 0; key < KEYS; key++) begin
        if (!key_enable[key]) begin
          if (phase == SORT_COUNT && group_valid) begin
            assert (count_total[key] < 4'd6 && 3'(count_total[key]) == end_field[key])
              else $error("pair count of key %0d changed while its clock gate is closed", key);
          end
          if (phase == SORT_SETUP) begin
            assert (3'(key / 4) != setup_step)
              else $error("bounds of key %0d set up while its clock gate is closed", key);
          end
          if (phase == SORT_PLACE) begin
            assert (!drained[key] && taken[key] == 3'd0)
              else $error("word pointer or fill of key %0d changed while its clock gate is closed", key);
          end
          assert (staging_write[key] == '0)
            else $error("staging word %0d written while its clock gate is closed", key);
        end
      end
    end
  end
`endif

endmodule
