// Onega-CS constituent-subtraction engine, top level.
module onega_cs (
  input  logic        clk,
  input  logic        rst_n,

  // CANDIDATES
  input  logic        cand_tvalid,
  output logic        cand_tready,
  input  logic [63:0] cand_tdata,
  input  logic        cand_tlast,

  // DENSITIES
  input  logic        rho_valid,
  output logic        rho_ready,
  input  logic [31:0] rho_data,

  // SURVIVORS
  output logic        out_tvalid,
  input  logic        out_tready,
  output logic [63:0] out_tdata,
  output logic        out_tlast,

  // REGISTER PORT
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // SCAN
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_reset_active;
  logic reg_reset_active;

  // STAGE A TO STAGE B
  logic                   a_event_valid;
  logic                   b_take;
  logic                   a_event_half;
  logic [3:0][5:0]        a_particle_count;
  logic [3:0][6:0]        a_list_words;
  logic [4:0]             pt_index;
  logic [3:0][15:0]       pt_value;
  logic                   pt_release;
  logic                   cell_half;
  logic [3:0][4:0]        cell_index;
  logic [3:0][13:0]       cell_value;
  logic [1:0][7:0][15:0]  start_value;
  logic                   b_loop_done;
  logic                   b_loop_half;

  // PAIR MEMORIES
  logic [3:0]             pm_write_enable;
  logic [3:0][6:0]        pm_write_address;
  logic [3:0][63:0]       pm_write_data;
  logic [3:0][63:0]       pm_write_mask;
  logic [3:0]             pm_read_enable;
  logic [3:0][6:0]        pm_read_address;
  logic [3:0][63:0]       pm_read_data;

  // RECORDS
  logic                   rec_write_valid;
  logic [1:0]             rec_write_slot;
  logic [6:0]             rec_write_index;
  logic [63:0]            rec_write_data;
  logic [2:0][7:0]        rec_count;
  logic                   rec_read_valid;
  logic [1:0]             rec_read_slot;
  logic [6:0]             rec_read_index;
  logic                   rec_read_grant;
  logic [63:0]            rec_read_data;

  // STAGE B TO STAGE C
  logic                   resid_buffer_free;
  logic                   ro_valid;
  logic [4:0]             ro_index;
  logic [3:0][15:0]       ro_value;
  logic                   ro_done;
  logic                   c_done;

  // REGISTERS
  logic [15:0]            ghost_area;
  logic                   event_in_pulse;
  logic                   event_out_pulse;
  logic                   cand_drop_pulse;
  logic                   rho_drop_pulse;
  logic                   rho_damage_pulse;
  logic                   unreached_valid;
  logic [10:0]            unreached_count;
  logic                   rho_synced;
  logic                   a_busy;
  logic                   b_busy;
  logic                   c_busy;

  // RESET SYNCHRONIZERS
  ocs_reset_sync u_core_reset (
    .clk          (clk),
    .reset_n_in   (rst_n),
    .scan_mode    (scan_mode),
    .reset_active (core_reset_active)
  );

  ocs_reset_sync u_reg_reset (
    .clk          (reg_clk),
    .reset_n_in   (reg_rst_n),
    .scan_mode    (scan_mode),
    .reset_active (reg_reset_active)
  );

  // REGISTER PORT
  ocs_regs u_regs (
    .reg_clk           (reg_clk),
    .reg_reset_active  (reg_reset_active),
    .clk               (clk),
    .core_reset_active (core_reset_active),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .ghost_area        (ghost_area),
    .event_in_pulse    (event_in_pulse),
    .event_out_pulse   (event_out_pulse),
    .cand_drop_count   ({1'b0, cand_drop_pulse}),
    .rho_drop_count    ({1'b0, rho_drop_pulse}),
    .rho_damage_count  ({1'b0, rho_damage_pulse}),
    .unreached_valid   (unreached_valid),
    .unreached_count   (unreached_count),
    .rho_synced        (rho_synced),
    .a_busy            (a_busy),
    .b_busy            (b_busy),
    .c_busy            (c_busy)
  );

  // STAGE A, CAPTURE AND SORT
  ocs_capture u_capture (
    .clk              (clk),
    .reset_active     (core_reset_active),
    .test_enable      (scan_en),
    .cand_tvalid      (cand_tvalid),
    .cand_tready      (cand_tready),
    .cand_tdata       (cand_tdata),
    .cand_tlast       (cand_tlast),
    .rho_valid        (rho_valid),
    .rho_ready        (rho_ready),
    .rho_data         (rho_data),
    .ghost_area       (ghost_area),
    .a_event_valid    (a_event_valid),
    .b_take           (b_take),
    .a_event_half     (a_event_half),
    .a_particle_count (a_particle_count),
    .a_list_words     (a_list_words),
    .pt_index         (pt_index),
    .pt_value         (pt_value),
    .pt_release       (pt_release),
    .cell_half        (cell_half),
    .cell_index       (cell_index),
    .cell_value       (cell_value),
    .start_value      (start_value),
    .b_loop_done      (b_loop_done),
    .b_loop_half      (b_loop_half),
    .c_done           (c_done),
    .pm_write_enable  (pm_write_enable),
    .pm_write_address (pm_write_address),
    .pm_write_data    (pm_write_data),
    .pm_write_mask    (pm_write_mask),
    .rec_write_valid  (rec_write_valid),
    .rec_write_slot   (rec_write_slot),
    .rec_write_index  (rec_write_index),
    .rec_write_data   (rec_write_data),
    .rec_count        (rec_count),
    .event_in_pulse   (event_in_pulse),
    .cand_drop_pulse  (cand_drop_pulse),
    .rho_drop_pulse   (rho_drop_pulse),
    .rho_damage_pulse (rho_damage_pulse),
    .rho_synced       (rho_synced),
    .a_busy           (a_busy)
  );

  // PAIR MEMORIES
  for (genvar s = 0; s < 4; s++) begin : g_pair
    ocs_tp_ram128 u_pair_ram (
      .clk           (clk),
      .reset_active  (core_reset_active),
      .test_enable   (scan_en),
      .read_enable   (pm_read_enable[s]),
      .read_address  (pm_read_address[s]),
      .read_data     (pm_read_data[s]),
      .write_enable  (pm_write_enable[s]),
      .write_address (pm_write_address[s]),
      .write_data    (pm_write_data[s]),
      .write_mask    (pm_write_mask[s])
    );
  end

  // RECORD STORE
  ocs_record_store u_records (
    .clk          (clk),
    .reset_active (core_reset_active),
    .test_enable  (scan_en),
    .write_valid  (rec_write_valid),
    .write_slot   (rec_write_slot),
    .write_index  (rec_write_index),
    .write_data   (rec_write_data),
    .read_valid   (rec_read_valid),
    .read_slot    (rec_read_slot),
    .read_index   (rec_read_index),
    .read_grant   (rec_read_grant),
    .read_data    (rec_read_data)
  );

  // STAGE B, UPDATE
  ocs_update u_update (
    .clk               (clk),
    .reset_active      (core_reset_active),
    .test_enable       (scan_en),
    .a_event_valid     (a_event_valid),
    .a_event_half      (a_event_half),
    .a_particle_count  (a_particle_count),
    .a_list_words      (a_list_words),
    .b_take            (b_take),
    .pt_index          (pt_index),
    .pt_value          (pt_value),
    .pt_release        (pt_release),
    .cell_half         (cell_half),
    .cell_index        (cell_index),
    .cell_value        (cell_value),
    .start_value       (start_value),
    .pm_read_enable    (pm_read_enable),
    .pm_read_address   (pm_read_address),
    .pm_read_data      (pm_read_data),
    .b_loop_done       (b_loop_done),
    .b_loop_half       (b_loop_half),
    .resid_buffer_free (resid_buffer_free),
    .ro_valid          (ro_valid),
    .ro_index          (ro_index),
    .ro_value          (ro_value),
    .ro_done           (ro_done),
    .unreached_valid   (unreached_valid),
    .unreached_count   (unreached_count),
    .b_busy            (b_busy)
  );

  // STAGE C, OUTPUT
  ocs_output u_output (
    .clk               (clk),
    .reset_active      (core_reset_active),
    .test_enable       (scan_en),
    .ro_valid          (ro_valid),
    .ro_index          (ro_index),
    .ro_value          (ro_value),
    .ro_done           (ro_done),
    .resid_buffer_free (resid_buffer_free),
    .rec_count         (rec_count),
    .rec_read_valid    (rec_read_valid),
    .rec_read_slot     (rec_read_slot),
    .rec_read_index    (rec_read_index),
    .rec_read_grant    (rec_read_grant),
    .rec_read_data     (rec_read_data),
    .out_tvalid        (out_tvalid),
    .out_tready        (out_tready),
    .out_tdata         (out_tdata),
    .out_tlast         (out_tlast),
    .c_done            (c_done),
    .event_out_pulse   (event_out_pulse),
    .c_busy            (c_busy)
  );

  // SCAN
  // Chains are stitched after placement, so scan_in is unused until then
  assign scan_out = 8'h00;

endmodule
