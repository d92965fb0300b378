// List fetch and pair decode of one strip, keeping the lane's next pair ready.
module ocs_decode
  import onega_cs_pkg::*;
(
  input  logic        clk,
  input  logic        reset_active,
  input  logic        test_enable,

  // CONTROL
  input  logic        start,                 // new event, clears every queue
  input  logic        fetch_enable,
  input  logic        half,
  input  logic [6:0]  list_words,

  // PAIR MEMORY READ PORT
  output logic        pm_read_enable,
  output logic [6:0]  pm_read_address,
  input  logic [63:0] pm_read_data,

  // CELL LOOKUP
  output logic [4:0]  cell_index,
  input  logic [13:0] cell_value,

  // HEAD PAIR
  input  logic        pop,
  output logic        head_valid,
  output logic [4:0]  head_particle,
  output logic [4:0]  head_row,
  output logic [4:0]  head_column,
  output logic [3:0]  head_bin,
  output logic        list_done
);

  localparam int WORD_DEPTH = 4;
  localparam int PAIR_DEPTH = 5;
  localparam int PAIR_BITS = 19;

  // WORD FETCH
  logic [5:0] fetch_count;
  logic       fetch_pending;                 // read data arrives this cycle
  logic [2:0] word_count;
  logic       fetch_request;

  assign fetch_request = fetch_enable
                       && ({1'b0, fetch_count} != list_words)
                       && ({1'b0, word_count} + {3'b0, fetch_pending} < 4'(WORD_DEPTH));
  assign pm_read_enable = fetch_request;
  assign pm_read_address = {half, fetch_count};

  always_ff @(posedge clk) begin
    if (reset_active || start) begin
      fetch_count <= '0;
      fetch_pending <= 1'b0;
    end else begin
      fetch_pending <= fetch_request;
      if (fetch_request) begin
        fetch_count <= fetch_count + 6'd1;
      end
    end
  end

  // WORD QUEUE
  // The head word is shifted down by one field after each extraction, so the
  // next pair is always in [9:0] and the word ends when [19] is clear.
  // Lint counts the gated clock of each word as a separate driver.
  /* verilator lint_off MULTIDRIVEN */
  logic [WORD_DEPTH-1:0][63:0] word_queue;
  /* verilator lint_on MULTIDRIVEN */
  logic [2:0] pair_count;
  logic       x_valid;
  logic       c_valid;
  logic       word_available;
  logic       field_valid;
  logic       last_field;
  logic       credit;
  logic       extract;
  logic       pop_word;
  logic       push_word;
  logic [2:0] word_slot;

  assign word_available = (word_count != 3'd0);
  assign field_valid = word_queue[0][9];
  assign last_field = !word_queue[0][19];
  assign credit = ({1'b0, pair_count} + {3'b0, x_valid} + {3'b0, c_valid} < 4'(PAIR_DEPTH));
  assign extract = fetch_enable && word_available && field_valid && credit;
  assign pop_word = word_available && (!field_valid || (extract && last_field));
  assign push_word = fetch_pending && fetch_enable;
  assign word_slot = word_count - {2'b0, pop_word};

  always_ff @(posedge clk) begin
    if (reset_active || start) begin
      word_count <= '0;
    end else begin
      word_count <= word_count - {2'b0, pop_word} + {2'b0, push_word};
    end
  end

  // One clock gate per word
  for (genvar i = 0; i < WORD_DEPTH; i++) begin : g_word
    logic load;
    logic shift;
    logic field_shift;
    logic word_enable;
    logic word_clk;

    assign load = push_word && (word_slot == 3'(i));
    assign shift = pop_word && (3'(i + 1) < word_count);
    assign field_shift = (i == 0) && extract && !last_field;
    assign word_enable = load || shift || field_shift;

    ocs_clock_gate u_gate (
      .clk          (clk),
      .enable       (word_enable),
      .reset_active (reset_active),
      .test_enable  (test_enable),
      .gated_clk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (load) begin
        word_queue[i] <= pm_read_data;
      end else if (shift) begin
        word_queue[i] <= word_queue[(i + 1) % WORD_DEPTH];
      end else if (field_shift) begin
        word_queue[i][59:0] <= {10'b0, word_queue[i][59:10]};
      end
    end
  end

  // FIELD EXTRACTION
  logic [4:0] x_particle;
  logic [3:0] x_position;
  logic [3:0] x_bin;

  always_ff @(posedge clk) begin
    if (reset_active || start) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= extract;
    end
  end

  always_ff @(posedge clk) begin
    x_particle <= word_queue[0][8:4];
    x_position <= word_queue[0][3:0];
    x_bin <= word_queue[0][63:60];
  end

  assign cell_index = x_particle;

  // CELL LOOKUP
  logic [4:0]  c_particle;
  logic [3:0]  c_position;
  logic [3:0]  c_bin;
  logic [13:0] c_cell;

  always_ff @(posedge clk) begin
    if (reset_active || start) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= x_valid;
    end
  end

  always_ff @(posedge clk) begin
    c_particle <= x_particle;
    c_position <= x_position;
    c_bin <= x_bin;
    c_cell <= cell_value;
  end

  // WINDOW
  logic [4:0] eta_cell;
  logic [4:0] phi_cell;
  logic       replace;
  logic       long_axis_phi;
  logic       eta_negative;
  logic       phi_negative;
  logic [4:0] centre_eta;
  logic [4:0] centre_phi;
  logic [1:0] row_step;
  logic [1:0] column_step;
  logic [3:0] far_corner;
  logic [4:0] pair_row;
  logic [4:0] pair_column;

  assign eta_cell = c_cell[13:9];
  assign phi_cell = c_cell[8:4];
  assign replace = c_cell[3];
  assign long_axis_phi = c_cell[2];
  assign eta_negative = c_cell[1];
  assign phi_negative = c_cell[0];

  assign centre_eta = (eta_cell == 5'd0) ? 5'd1 : (eta_cell == 5'd31) ? 5'd30 : eta_cell;
  assign centre_phi = (phi_cell == 5'd0) ? 5'd1 : (phi_cell == 5'd31) ? 5'd30 : phi_cell;
  assign far_corner = {1'b0, eta_negative, eta_negative, 1'b0} + {2'b0, phi_negative, 1'b0};

  always_comb begin
    case (c_position)
      4'd0:    {row_step, column_step} = {2'd0, 2'd0};
      4'd1:    {row_step, column_step} = {2'd0, 2'd1};
      4'd2:    {row_step, column_step} = {2'd0, 2'd2};
      4'd3:    {row_step, column_step} = {2'd1, 2'd0};
      4'd4:    {row_step, column_step} = {2'd1, 2'd1};
      4'd5:    {row_step, column_step} = {2'd1, 2'd2};
      4'd6:    {row_step, column_step} = {2'd2, 2'd0};
      4'd7:    {row_step, column_step} = {2'd2, 2'd1};
      default: {row_step, column_step} = {2'd2, 2'd2};
    endcase
  end

  // The replacement ghost lies two cells from the particle's own cell, which
  // equals the centre because replacement is never chosen at a clamped edge.
  always_comb begin
    pair_row = centre_eta + {3'b0, row_step} - 5'd1;
    pair_column = centre_phi + {3'b0, column_step} - 5'd1;
    if (replace && (c_position == far_corner)) begin
      if (long_axis_phi) begin
        pair_row = eta_cell;
        pair_column = phi_negative ? phi_cell - 5'd2 : phi_cell + 5'd2;
      end else begin
        pair_row = eta_negative ? eta_cell - 5'd2 : eta_cell + 5'd2;
        pair_column = phi_cell;
      end
    end
  end

  // PAIR QUEUE
  logic [PAIR_DEPTH-1:0][PAIR_BITS-1:0] pair_queue;
  logic [PAIR_BITS-1:0] pair_entry;
  logic [2:0] pair_slot;
  logic       pop_pair;

  assign pair_entry = {c_particle, pair_row, pair_column, c_bin};
  assign pop_pair = pop && (pair_count != 3'd0);
  assign pair_slot = pair_count - {2'b0, pop_pair};

  always_ff @(posedge clk) begin
    if (reset_active || start) begin
      pair_count <= '0;
    end else begin
      pair_count <= pair_count - {2'b0, pop_pair} + {2'b0, c_valid};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PAIR_DEPTH; i++) begin
      if (c_valid && (pair_slot == 3'(i))) begin
        pair_queue[i] <= pair_entry;
      end else if (pop_pair && (3'(i + 1) < pair_count)) begin
        pair_queue[i] <= pair_queue[(i + 1) % PAIR_DEPTH];
      end
    end
  end

  assign head_valid = (pair_count != 3'd0);
  assign {head_particle, head_row, head_column, head_bin} = pair_queue[0];

  assign list_done = ({1'b0, fetch_count} == list_words)
                   && !fetch_pending
                   && (word_count == 3'd0)
                   && !x_valid
                   && !c_valid
                   && (pair_count == 3'd0);

endmodule
