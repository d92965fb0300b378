// Candidate intake with strip assignment, limits, record writes and the strip arrays.
module ocs_cand_intake
  import onega_cs_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_active,
  input  logic                          test_enable,

  // EVENT CONTROL
  input  logic                          event_start,      // pulse, opens the intake of the next event
  input  logic                          event_half,
  input  logic [1:0]                    event_slot,
  output logic                          words_seen,       // a word of the event has been taken
  output logic                          intake_closed,    // last word processed, counts final
  output logic [STRIPS-1:0][5:0]        strip_count,
  output logic                          event_in_pulse,
  output logic                          cand_drop_pulse,

  // CANDIDATE STREAM
  input  logic                          cand_tvalid,
  output logic                          cand_tready,
  input  logic [63:0]                   cand_tdata,
  input  logic                          cand_tlast,

  // RECORD WRITES
  output logic                          rec_write_valid,
  output logic [1:0]                    rec_write_slot,
  output logic [6:0]                    rec_write_index,
  output logic [63:0]                   rec_write_data,
  output logic [2:0][7:0]               rec_count,

  // DISTANCE UNIT READS, {eta_offset, phi_offset, cell word} of the event half
  input  logic [STRIPS-1:0][4:0]        particle_index,
  output logic [STRIPS-1:0][23:0]       particle_data,

  // STAGE B READS
  input  logic [4:0]                    pt_index,
  output logic [STRIPS-1:0][15:0]       pt_value,
  input  logic                          cell_half,
  input  logic [STRIPS-1:0][4:0]        cell_index,
  output logic [STRIPS-1:0][13:0]       cell_value
);

  // HANDSHAKE
  logic ready;
  logic take;

  assign cand_tready = ready & ~reset_active;
  assign take = cand_tvalid & ready;

  always_ff @(posedge clk) begin
    if (reset_active) begin
      ready <= 1'b0;
    end else if (event_start) begin
      ready <= 1'b1;
    end else if (take && cand_tlast) begin
      ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_active) begin
      words_seen <= 1'b0;
    end else if (event_start) begin
      words_seen <= 1'b0;
    end else if (take) begin
      words_seen <= 1'b1;
    end
  end

  // INPUT REGISTER
  // The word is registered before any decision because the port budget leaves too little of the cycle.
  logic        word_valid;
  logic [63:0] word;
  logic        word_last;

  always_ff @(posedge clk) begin
    if (reset_active) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    word <= cand_tdata;
    word_last <= cand_tlast;
  end

  // STRIP ASSIGNMENT AND LIMITS
  logic [15:0] word_pt;
  logic [1:0]  word_strip;
  logic        placeholder;
  logic        strip_full;
  logic        event_full;
  logic        store;
  logic        drop;
  logic [4:0]  strip_index;
  logic [7:0]  event_count;

  assign word_pt = word[15:0];
  assign word_strip = word[35:34];
  assign placeholder = (word_pt == 16'd0);
  assign strip_full = (strip_count[word_strip] == 6'(STRIP_SLOTS));
  assign event_full = (event_count == 8'(EVENT_SLOTS));
  assign store = word_valid & ~placeholder & ~strip_full & ~event_full;
  assign drop = word_valid & ~placeholder & (strip_full | event_full);
  assign strip_index = strip_count[word_strip][4:0];

  always_ff @(posedge clk) begin
    if (reset_active) begin
      strip_count <= '0;
      event_count <= '0;
    end else if (event_start) begin
      strip_count <= '0;
      event_count <= '0;
    end else if (store) begin
      strip_count[word_strip] <= strip_count[word_strip] + 6'd1;
      event_count <= event_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_active) begin
      intake_closed <= 1'b0;
    end else if (event_start) begin
      intake_closed <= 1'b0;
    end else if (word_valid && word_last) begin
      intake_closed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_active) begin
      event_in_pulse <= 1'b0;
      cand_drop_pulse <= 1'b0;
    end else begin
      event_in_pulse <= word_valid & word_last;
      cand_drop_pulse <= drop;
    end
  end

  // RECORD WRITES
  always_ff @(posedge clk) begin
    if (reset_active) begin
      rec_write_valid <= 1'b0;
    end else begin
      rec_write_valid <= store;
    end
  end

  always_ff @(posedge clk) begin
    rec_write_slot <= event_slot;
    rec_write_index <= event_count[6:0];
    rec_write_data <= word;
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      if (word_valid && word_last && event_slot == 2'(slot)) begin
        rec_count[slot] <= event_count + {7'd0, store};
      end
    end
  end

  // WINDOW CHOICE
  logic [4:0] eta_offset;
  logic [4:0] eta_cell;
  logic [4:0] phi_offset;
  logic [4:0] phi_cell;
  logic [4:0] eta_spread;    // |offset - 16|
  logic [4:0] phi_spread;
  logic       long_phi;
  logic [4:0] long_spread;
  logic [4:0] short_spread;
  logic [6:0] corner_measure; // 3L + S
  logic       eta_negative;
  logic       phi_negative;
  logic       unclamped;
  logic [4:0] long_cell;
  logic       long_negative;
  logic       far_on_grid;
  logic       replace;
  logic [13:0] cell_word;

  assign eta_offset = word[20:16];
  assign eta_cell = word[25:21];
  assign phi_offset = word[30:26];
  assign phi_cell = word[35:31];

  assign eta_negative = ~eta_offset[4];
  assign phi_negative = ~phi_offset[4];
  assign eta_spread = eta_negative ? 5'd16 - eta_offset : eta_offset - 5'd16;
  assign phi_spread = phi_negative ? 5'd16 - phi_offset : phi_offset - 5'd16;
  assign long_phi = (eta_spread < phi_spread);
  assign long_spread = long_phi ? phi_spread : eta_spread;
  assign short_spread = long_phi ? eta_spread : phi_spread;
  assign corner_measure = 7'(long_spread) * 7'd3 + 7'(short_spread);

  assign unclamped = (eta_cell != 5'd0) & (eta_cell != 5'd31) & (phi_cell != 5'd0) & (phi_cell != 5'd31);
  assign long_cell = long_phi ? phi_cell : eta_cell;
  assign long_negative = long_phi ? phi_negative : eta_negative;
  assign far_on_grid = long_negative ? (long_cell >= 5'd2) : (long_cell <= 5'd29);
  assign replace = (corner_measure > 7'd32) & unclamped & far_on_grid;

  assign cell_word = {eta_cell, phi_cell, replace, long_phi, eta_negative, phi_negative};

  // STRIP ARRAYS
  logic [STRIPS-1:0][STRIP_SLOTS-1:0] slot_write;

  always_comb begin
    slot_write = '0;
    slot_write[word_strip][strip_index] = store;
  end

  // Lint counts the gated clock of each word as a separate driver. The arrays are packed, so that they
  // stay flops and are not read as a memory with a write port on each slot's clock.
  /* verilator lint_off MULTIDRIVEN */
  logic [STRIPS-1:0][STRIP_SLOTS-1:0][9:0]       offset_array;
  logic [1:0][STRIPS-1:0][STRIP_SLOTS-1:0][13:0] cell_array;
  logic [STRIPS-1:0][STRIP_SLOTS-1:0][15:0]      pt_array;
  /* verilator lint_on MULTIDRIVEN */

  // One clock gate per record slot
  for (genvar strip = 0; strip < STRIPS; strip++) begin : g_strip
    for (genvar slot = 0; slot < STRIP_SLOTS; slot++) begin : g_slot
      logic slot_enable;
      logic slot_clk;

      assign slot_enable = slot_write[strip][slot];

      ocs_clock_gate u_gate (
        .clk          (clk),
        .enable       (slot_enable),
        .reset_active (reset_active),
        .test_enable  (test_enable),
        .gated_clk    (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        offset_array[strip][slot] <= {eta_offset, phi_offset};
        pt_array[strip][slot] <= word_pt;
        if (!event_half) begin
          cell_array[0][strip][slot] <= cell_word;
        end
        if (event_half) begin
          cell_array[1][strip][slot] <= cell_word;
        end
      end
    end
  end

  // READ PORTS
  always_comb begin
    for (int strip = 0; strip < STRIPS; strip++) begin
      particle_data[strip] = {offset_array[strip][particle_index[strip]],
                              cell_array[event_half][strip][particle_index[strip]]};
      pt_value[strip] = pt_array[strip][pt_index];
      cell_value[strip] = cell_array[cell_half][strip][cell_index[strip]];
    end
  end

endmodule
