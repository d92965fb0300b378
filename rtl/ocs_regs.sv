// Register port: reg_clk front end, clock crossing, and the settings and counters on clk.
module ocs_regs
  import onega_cs_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_reset_active,
  input  logic        clk,
  input  logic        core_reset_active,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,                // only GHOST_AREA takes data, in [15:0]
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // SETTINGS
  output logic [15:0] ghost_area,

  // COUNTED EVENTS
  input  logic        event_in_pulse,
  input  logic        event_out_pulse,
  input  logic [1:0]  cand_drop_count,
  input  logic [1:0]  rho_drop_count,
  input  logic [1:0]  rho_damage_count,
  input  logic        unreached_valid,
  input  logic [10:0] unreached_count,

  // STATUS
  input  logic        rho_synced,
  input  logic        a_busy,
  input  logic        b_busy,
  input  logic        c_busy
);

  // REG_CLK SIDE
  logic        reg_req_q;              // reg_req as sampled
  logic        port_request_q;         // request to the core, until its acknowledge is seen
  logic        port_write_q;
  logic [7:0]  port_address_q;
  logic [15:0] port_write_data_q;
  logic        acknowledge_sync;
  logic        read_loaded_q;
  logic        reg_ack_q;
  logic        handshake_idle;
  logic        read_data_load;
  logic [31:0] reg_read_data_q;

  // CLK SIDE
  logic        request_sync;
  logic [5:0]  settle_count_q;
  logic        request_seen_q;
  logic        request_capture;
  logic        core_access_q;
  logic        core_ack_q;
  logic        core_write_q;
  logic [7:0]  core_address_q;
  logic [15:0] core_write_data_q;
  logic [31:0] core_read_data_q;
  logic [31:0] read_value;
  logic        register_write;
  logic        counter_clear;

  // SETTINGS AND COUNTERS
  logic        event_in_q;
  logic        event_out_q;
  logic [1:0]  cand_drop_q;
  logic [1:0]  rho_drop_q;
  logic [1:0]  rho_damage_q;
  logic        unreached_valid_q;
  logic [10:0] unreached_count_q;
  logic [15:0] ghost_area_q;
  logic [31:0] events_in_q;
  logic [31:0] events_out_q;
  logic [31:0] cand_dropped_q;
  logic [31:0] rho_dropped_q;
  logic [31:0] rho_damaged_q;
  logic [31:0] unreached_last_q;
  logic [31:0] unreached_total_q;

  // PIN REGISTERS
  // The request to the core falls as soon as its acknowledge is seen, not with reg_req.
  // A core reset then cannot mistake an answered request for a waiting one.
  assign handshake_idle = !port_request_q & !read_loaded_q & !reg_ack_q;
  assign read_data_load = port_request_q & acknowledge_sync;

  always_ff @(posedge reg_clk) begin
    if (reg_reset_active) begin
      reg_req_q <= 1'b0;
      port_request_q <= 1'b0;
      read_loaded_q <= 1'b0;
      reg_ack_q <= 1'b0;
    end else begin
      reg_req_q <= reg_req;
      if (handshake_idle) begin
        port_request_q <= reg_req;
      end else if (acknowledge_sync) begin
        port_request_q <= 1'b0;
      end
      read_loaded_q <= read_data_load;
      reg_ack_q <= read_loaded_q | (reg_ack_q & reg_req_q);
    end
  end

  // Loaded only while the port is idle and never reset, so the core always takes
  // the complete values of the current request
  always_ff @(posedge reg_clk) begin
    if (handshake_idle) begin
      port_write_q <= reg_we;
      port_address_q <= reg_addr;
      port_write_data_q <= reg_wdata[15:0];
    end
  end

  // REQUEST CROSSING
  ocs_sync2 u_sync_request (
    .clk          (clk),
    .reset_active (core_reset_active),
    .async_in     (port_request_q),
    .sync_out     (request_sync)
  );

  // After a core reset the first access waits 64 cycles. An acknowledge raised before the
  // reset has then crossed back and been taken before the holding register can change again.
  always_ff @(posedge clk) begin
    if (core_reset_active) begin
      settle_count_q <= 6'd0;
    end else if (settle_count_q != 6'd63) begin
      settle_count_q <= settle_count_q + 6'd1;
    end
  end

  assign request_capture = request_sync & !request_seen_q & (settle_count_q == 6'd63);

  always_ff @(posedge clk) begin
    if (core_reset_active) begin
      request_seen_q <= 1'b0;
      core_access_q <= 1'b0;
      core_ack_q <= 1'b0;
    end else begin
      if (request_capture) begin
        request_seen_q <= 1'b1;
      end else if (!request_sync) begin
        request_seen_q <= 1'b0;
      end
      core_access_q <= request_capture;
      if (core_access_q) begin
        core_ack_q <= 1'b1;
      end else if (!request_sync) begin
        core_ack_q <= 1'b0;
      end
    end
  end

  // The reg_clk registers hold still while a request is pending
  always_ff @(posedge clk) begin
    if (request_capture) begin
      core_write_q <= port_write_q;
      core_address_q <= port_address_q;
      core_write_data_q <= port_write_data_q;
    end
  end

  // ACCESS
  assign register_write = core_access_q & core_write_q;
  assign counter_clear = register_write & (core_address_q == REG_COUNTER_CLEAR);

  always_comb begin
    case (core_address_q)
      REG_ID:              read_value = ID_VALUE;
      REG_STATUS:          read_value = {28'd0, c_busy, b_busy, a_busy, rho_synced};
      REG_GHOST_AREA:      read_value = {16'd0, ghost_area_q};
      REG_EVENTS_IN:       read_value = events_in_q;
      REG_EVENTS_OUT:      read_value = events_out_q;
      REG_CAND_DROPPED:    read_value = cand_dropped_q;
      REG_RHO_DROPPED:     read_value = rho_dropped_q;
      REG_RHO_DAMAGED:     read_value = rho_damaged_q;
      REG_UNREACHED_LAST:  read_value = unreached_last_q;
      REG_UNREACHED_TOTAL: read_value = unreached_total_q;
      default:             read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_access_q) begin
      core_read_data_q <= read_value;
    end
  end

  // SETTINGS
  always_ff @(posedge clk) begin
    if (core_reset_active) begin
      ghost_area_q <= GHOST_AREA_RESET;
    end else if (register_write && core_address_q == REG_GHOST_AREA) begin
      ghost_area_q <= core_write_data_q;
    end
  end

  assign ghost_area = ghost_area_q;

  // COUNTERS
  // The counts are registered here first, because the units that send them are far away
  always_ff @(posedge clk) begin
    if (core_reset_active) begin
      event_in_q <= 1'b0;
      event_out_q <= 1'b0;
      cand_drop_q <= 2'd0;
      rho_drop_q <= 2'd0;
      rho_damage_q <= 2'd0;
      unreached_valid_q <= 1'b0;
    end else begin
      event_in_q <= event_in_pulse;
      event_out_q <= event_out_pulse;
      cand_drop_q <= cand_drop_count;
      rho_drop_q <= rho_drop_count;
      rho_damage_q <= rho_damage_count;
      unreached_valid_q <= unreached_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (unreached_valid) begin
      unreached_count_q <= unreached_count;
    end
  end

  // A clear in the same cycle as an increment wins, and the increment is lost
  always_ff @(posedge clk) begin
    if (core_reset_active || counter_clear) begin
      events_in_q <= 32'd0;
      events_out_q <= 32'd0;
      cand_dropped_q <= 32'd0;
      rho_dropped_q <= 32'd0;
      rho_damaged_q <= 32'd0;
      unreached_last_q <= 32'd0;
      unreached_total_q <= 32'd0;
    end else begin
      events_in_q <= events_in_q + {31'd0, event_in_q};
      events_out_q <= events_out_q + {31'd0, event_out_q};
      cand_dropped_q <= cand_dropped_q + {30'd0, cand_drop_q};
      rho_dropped_q <= rho_dropped_q + {30'd0, rho_drop_q};
      rho_damaged_q <= rho_damaged_q + {30'd0, rho_damage_q};
      if (unreached_valid_q) begin
        unreached_last_q <= {21'd0, unreached_count_q};
        unreached_total_q <= unreached_total_q + {21'd0, unreached_count_q};
      end
    end
  end

  // ACKNOWLEDGE CROSSING
  ocs_sync2 u_sync_acknowledge (
    .clk          (reg_clk),
    .reset_active (reg_reset_active),
    .async_in     (core_ack_q),
    .sync_out     (acknowledge_sync)
  );

  // The holding register is stable once its acknowledge is seen
  always_ff @(posedge reg_clk) begin
    if (read_data_load) begin
      reg_read_data_q <= core_read_data_q;
    end
  end

  assign reg_ack = reg_ack_q;
  assign reg_rdata = reg_read_data_q;

endmodule
