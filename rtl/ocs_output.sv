// Stage C: reads an event's records in arrival order and sends its survivors with their residuals.
module ocs_output
  import onega_cs_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_active,
  input  logic                      test_enable,

  // READOUT FROM UPDATE
  input  logic                      ro_valid,
  input  logic [4:0]                ro_index,
  input  logic [STRIPS-1:0][15:0]   ro_value,
  input  logic                      ro_done,
  output logic                      resid_buffer_free,

  // RECORD STORE
  input  logic [2:0][7:0]           rec_count,
  output logic                      rec_read_valid,
  output logic [1:0]                rec_read_slot,
  output logic [6:0]                rec_read_index,
  input  logic                      rec_read_grant,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]               rec_read_data,      // pT bits are replaced by the residual
  /* verilator lint_on UNUSEDSIGNAL */

  // SURVIVORS
  output logic                      out_tvalid,
  input  logic                      out_tready,
  output logic [63:0]               out_tdata,
  output logic                      out_tlast,

  // EVENT STATUS
  output logic                      c_done,
  output logic                      event_out_pulse,
  output logic                      c_busy
);

  // A word holds its place from the record request to the port, about six cycles with the
  // hold-back, so eight queue entries let the reads run at one a cycle.
  localparam int QUEUE_DEPTH = 8;
  localparam logic [3:0] OCCUPANCY_LIMIT = 4'(QUEUE_DEPTH + 1);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    FINISH
  } phase_t;

  // STAGE CLOCK
  logic                   stage_clk;
  logic                   stage_enable;

  // EVENT CONTROL
  phase_t                 phase_q;
  logic                   event_ready_q;          // readout done, event not yet started
  logic                   event_start;
  logic [1:0]             slot_q;
  logic [7:0]             slot_count;
  logic [7:0]             record_total_q;
  logic                   resid_buffer_free_q;
  logic                   c_done_q;

  // RECORD REQUESTS
  logic                   read_request_q;
  logic [7:0]             read_index_q;
  logic                   read_issue;
  logic                   request_hold;
  logic                   request_last;
  logic [7:0]             next_index;
  logic                   more_records;
  logic                   new_request;
  logic [3:0]             occupancy_q;            // words that hold a place in the queue
  logic [3:0]             occupancy_base;

  // RECORD PIPELINE
  logic                   fetch_valid_q;          // rec_read_data holds a record
  logic                   fetch_last_q;
  logic                   record_valid_q;
  logic                   record_last_q;
  logic [63:16]           record_q;
  logic [1:0]             record_strip;
  logic [STRIPS-1:0][4:0] strip_count_q;          // records of each strip seen so far
  logic [STRIPS-1:0][15:0] strip_residual;
  logic                   candidate_valid_q;
  logic                   candidate_last_q;
  logic [63:0]            candidate_q;
  logic                   candidate_survivor;

  // HOLD-BACK
  logic                   held_valid_q;
  logic [63:0]            held_q;
  logic                   held_push;
  logic                   finish_push;

  // OUTPUT QUEUE
  // Lint counts the gated clock of each word as a separate driver. The arrays are packed, so that they
  // stay flops and are not read as a memory with a write port on each word's clock.
  /* verilator lint_off MULTIDRIVEN */
  logic [QUEUE_DEPTH-1:0][63:0] queue_data_q;
  logic [QUEUE_DEPTH-1:0] queue_last_q;
  /* verilator lint_on MULTIDRIVEN */
  logic [2:0]             queue_write_q;
  logic [2:0]             queue_read_q;
  logic [3:0]             queue_count_q;
  logic                   queue_push;
  logic                   queue_pop;
  logic                   queue_pop_q;
  logic [63:0]            queue_push_word;

  // SURVIVOR PORT
  logic                   out_tvalid_q;
  logic                   out_tlast_q;
  logic [63:0]            out_tdata_q;
  logic                   out_taken;
  logic                   event_out_pulse_q;

  // RESIDUAL BUFFER
  /* verilator lint_off MULTIDRIVEN */
  logic [STRIPS-1:0][STRIP_SLOTS-1:0][15:0] buffer_q;
  /* verilator lint_on MULTIDRIVEN */

  // STAGE CLOCK GATE
  assign c_busy = event_ready_q | (phase_q != IDLE) | (queue_count_q != 4'd0) | out_tvalid_q;
  assign stage_enable = ro_valid | ro_done | c_busy | c_done_q | event_out_pulse_q | queue_pop_q;

  ocs_clock_gate u_gate (
    .clk          (clk),
    .enable       (stage_enable),
    .reset_active (reset_active),
    .test_enable  (test_enable),
    .gated_clk    (stage_clk)
  );

`ifndef SYNTHESIS
  // The buffer and queue words have gates of their own behind the stage gate, which must be open too.
  always_ff @(posedge clk) begin
    if (!reset_active) begin
      assert (stage_enable || !(ro_valid || queue_push))
        else $error("residual buffer or output queue written while the stage clock is off");
    end
  end
`endif

  // RESIDUAL BUFFER WRITE
  // One clock gate per particle index, across the four strips
  for (genvar index = 0; index < STRIP_SLOTS; index++) begin : g_buffer
    logic buffer_enable;
    logic buffer_clk;

    assign buffer_enable = ro_valid && (ro_index == 5'(index));

    ocs_clock_gate u_gate (
      .clk          (stage_clk),
      .enable       (buffer_enable),
      .reset_active (reset_active),
      .test_enable  (test_enable),
      .gated_clk    (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      for (int s = 0; s < STRIPS; s++) begin
        buffer_q[s][index] <= ro_value[s];
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    if (reset_active) begin
      resid_buffer_free_q <= 1'b1;
    end else if (ro_valid) begin
      resid_buffer_free_q <= 1'b0;
    end else if (c_done_q) begin
      resid_buffer_free_q <= 1'b1;
    end
  end

  assign resid_buffer_free = resid_buffer_free_q;

  // EVENT CONTROL
  assign event_start = event_ready_q & (phase_q == IDLE);

  always_comb begin
    case (slot_q)
      2'd1:    slot_count = rec_count[1];
      2'd2:    slot_count = rec_count[2];
      default: slot_count = rec_count[0];
    endcase
  end

  always_ff @(posedge stage_clk) begin
    if (reset_active) begin
      phase_q <= IDLE;
      event_ready_q <= 1'b0;
      slot_q <= 2'd0;
      record_total_q <= 8'd0;
      c_done_q <= 1'b0;
    end else begin
      if (event_start) begin
        event_ready_q <= 1'b0;
      end
      if (ro_done) begin
        event_ready_q <= 1'b1;
      end

      case (phase_q)
        IDLE: begin
          if (event_ready_q) begin
            record_total_q <= slot_count;
            phase_q <= (slot_count == 8'd0) ? FINISH : READ;
          end
        end
        READ: begin
          if (candidate_valid_q && candidate_last_q) begin
            phase_q <= FINISH;
          end
        end
        default: begin
          if (finish_push) begin
            phase_q <= IDLE;
          end
        end
      endcase

      // The slot and the buffer are free once the last record has passed the lookup
      c_done_q <= (record_valid_q & record_last_q) | (event_start & (slot_count == 8'd0));

      if (c_done_q) begin
        slot_q <= (slot_q == 2'd2) ? 2'd0 : slot_q + 2'd1;
      end
    end
  end

  assign c_done = c_done_q;

  // RECORD REQUESTS
  assign read_issue = read_request_q & rec_read_grant;
  assign request_hold = read_request_q & !rec_read_grant;
  assign request_last = (read_index_q + 8'd1) == record_total_q;
  assign next_index = read_issue ? read_index_q + 8'd1 : read_index_q;
  assign more_records = (phase_q == READ) & (next_index != record_total_q);

  // A new request takes its place before it is made, so the queue never overflows. A place
  // is given back one cycle after its word leaves, which keeps out_tready off this path.
  always_comb begin
    occupancy_base = occupancy_q;
    if (queue_pop_q) begin
      occupancy_base = occupancy_base - 4'd1;
    end
    if (candidate_valid_q && !candidate_survivor) begin
      occupancy_base = occupancy_base - 4'd1;
    end
    if (finish_push && !held_valid_q) begin
      occupancy_base = occupancy_base + 4'd1;
    end
  end

  assign new_request = more_records & !request_hold & (occupancy_base < OCCUPANCY_LIMIT);

  always_ff @(posedge stage_clk) begin
    if (reset_active) begin
      read_request_q <= 1'b0;
      read_index_q <= 8'd0;
      occupancy_q <= 4'd0;
    end else begin
      read_request_q <= request_hold | new_request;
      read_index_q <= event_start ? 8'd0 : next_index;
      occupancy_q <= occupancy_base + {3'd0, new_request};
    end
  end

  assign rec_read_valid = read_request_q;
  assign rec_read_slot = slot_q;
  assign rec_read_index = read_index_q[6:0];

  // RECORD ARRIVAL
  always_ff @(posedge stage_clk) begin
    if (reset_active) begin
      fetch_valid_q <= 1'b0;
      fetch_last_q <= 1'b0;
      record_valid_q <= 1'b0;
      record_last_q <= 1'b0;
    end else begin
      fetch_valid_q <= read_issue;
      fetch_last_q <= read_issue & request_last;
      record_valid_q <= fetch_valid_q;
      record_last_q <= fetch_last_q;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (fetch_valid_q) begin
      record_q <= rec_read_data[63:16];
    end
  end

  // RESIDUAL LOOKUP
  assign record_strip = record_q[35:34];

  always_comb begin
    for (int s = 0; s < STRIPS; s++) begin
      strip_residual[s] = buffer_q[s][strip_count_q[s]];
    end
  end

  always_ff @(posedge stage_clk) begin
    if (reset_active || event_start) begin
      strip_count_q <= '0;
    end else if (record_valid_q) begin
      strip_count_q[record_strip] <= strip_count_q[record_strip] + 5'd1;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (reset_active) begin
      candidate_valid_q <= 1'b0;
      candidate_last_q <= 1'b0;
    end else begin
      candidate_valid_q <= record_valid_q;
      candidate_last_q <= record_last_q;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (record_valid_q) begin
      candidate_q <= {record_q[63:16], strip_residual[record_strip]};
    end
  end

  assign candidate_survivor = candidate_q[15:0] != 16'd0;

  // HOLD-BACK
  // A survivor waits until the next one or the end of the event shows whether it is the last
  assign held_push = candidate_valid_q & candidate_survivor & held_valid_q;
  assign finish_push = (phase_q == FINISH) & (queue_count_q != 4'(QUEUE_DEPTH));

  always_ff @(posedge stage_clk) begin
    if (reset_active) begin
      held_valid_q <= 1'b0;
    end else if (finish_push) begin
      held_valid_q <= 1'b0;
    end else if (candidate_valid_q && candidate_survivor) begin
      held_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (candidate_valid_q && candidate_survivor) begin
      held_q <= candidate_q;
    end
  end

  // OUTPUT QUEUE
  // An event without survivors ends with one word of zeros
  assign queue_push = held_push | finish_push;
  assign queue_push_word = held_valid_q ? held_q : 64'd0;
  assign queue_pop = (queue_count_q != 4'd0) & (!out_tvalid_q | out_tready);

  // One clock gate per queue entry
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = queue_push && (queue_write_q == 3'(entry));

    ocs_clock_gate u_gate (
      .clk          (stage_clk),
      .enable       (entry_enable),
      .reset_active (reset_active),
      .test_enable  (test_enable),
      .gated_clk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue_data_q[entry] <= queue_push_word;
      queue_last_q[entry] <= finish_push;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (reset_active) begin
      queue_write_q <= 3'd0;
      queue_read_q <= 3'd0;
      queue_count_q <= 4'd0;
      queue_pop_q <= 1'b0;
    end else begin
      queue_pop_q <= queue_pop;
      if (queue_push) begin
        queue_write_q <= queue_write_q + 3'd1;
      end
      if (queue_pop) begin
        queue_read_q <= queue_read_q + 3'd1;
      end
      queue_count_q <= queue_count_q + {3'd0, queue_push} - {3'd0, queue_pop};
    end
  end

  // SURVIVOR PORT
  always_ff @(posedge stage_clk) begin
    if (reset_active) begin
      out_tvalid_q <= 1'b0;
      out_tlast_q <= 1'b0;
    end else if (!out_tvalid_q || out_tready) begin
      out_tvalid_q <= queue_count_q != 4'd0;
      if (queue_pop) begin
        out_tlast_q <= queue_last_q[queue_read_q];
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    if (queue_pop) begin
      out_tdata_q <= queue_data_q[queue_read_q];
    end
  end

  assign out_taken = out_tvalid & out_tready;

  always_ff @(posedge stage_clk) begin
    if (reset_active) begin
      event_out_pulse_q <= 1'b0;
    end else begin
      event_out_pulse_q <= out_taken & out_tlast_q;
    end
  end

  // Like cand_tready and rho_ready, the valid output is gated by the asynchronously asserted reset,
  // so that no word moves on the edge at which a reset takes effect.
  assign out_tvalid = out_tvalid_q & ~reset_active;
  assign out_tdata = out_tdata_q;
  assign out_tlast = out_tlast_q;
  assign event_out_pulse = event_out_pulse_q;

endmodule
