// Clock-gating and density-framing testbench of Onega-CS.
package ocs_gating_pkg;

  typedef enum int {
    WINDOW_NONE,
    WINDOW_RESET,
    WINDOW_ACTIVE,
    WINDOW_IDLE,
    WINDOW_STALL
  } window_t;

  // WINDOW STATE
  window_t window_kind = WINDOW_NONE;
  int      window_cycles = 0;                  // clk edges inside the window
  event    window_open;
  event    window_close;
  event    mid_cycle;                          // every falling edge of clk

  // PROBE CENSUS
  int gates = 0;
  int strip_gates [4] = '{0, 0, 0, 0};
  int lane_gates = 0;
  int output_gates = 0;
  int macros = 0;

  int failures = 0;

  function automatic string window_name(window_t kind);
    case (kind)
      WINDOW_RESET:  return "reset";
      WINDOW_ACTIVE: return "event";
      WINDOW_IDLE:   return "idle";
      WINDOW_STALL:  return "stall";
      default:       return "none";
    endcase
  endfunction

  function automatic void report(string message);
    failures++;
    $display("BENCH FAIL %s window: %s", window_name(window_kind), message);
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

endpackage

// PROBES
// The probes are bound to the kit gate and the macro models, which keep their instance names in the RTL, in the
// flattened mutants and in the netlists, so no hierarchical path is needed to reach them.
module ocs_gate_probe (
  input wire GCLK
);
  import ocs_gating_pkg::*;

  typedef enum int {
    UNIT_OTHER,
    UNIT_STRIP,
    UNIT_LANE,
    UNIT_OUTPUT
  } unit_t;

  string path;
  unit_t unit = UNIT_OTHER;
  int    edges = 0;

  initial begin
    path = $sformatf("%m");
    for (int strip = 0; strip < 4; strip++) begin
      if (contains(path, $sformatf("u_capture.g_strip[%0d].u_gate.u_cell", strip))) begin
        unit = UNIT_STRIP;
        strip_gates[strip]++;
      end
    end
    if (contains(path, "u_update.u_lane_gate.u_cell")) begin
      unit = UNIT_LANE;
      lane_gates++;
    end
    if (contains(path, "u_output.u_gate.u_cell")) begin
      unit = UNIT_OUTPUT;
      output_gates++;
    end
    gates++;
  end

  always @(posedge GCLK) edges++;

  always @(window_open) edges = 0;

  always @(window_close) begin
    case (window_kind)
      WINDOW_RESET: begin
        if (edges != window_cycles) begin
          report($sformatf("clock gate %s passed %0d of %0d edges while rst_n was low", path, edges,
                           window_cycles));
        end
      end
      WINDOW_ACTIVE: begin
        if (unit != UNIT_OTHER && edges == 0) begin
          report($sformatf("unit gate %s passed no edge during the event", path));
        end
      end
      WINDOW_IDLE: begin
        // Stage A opens the next event as soon as it can, so the strip units wait for its first word.
        if (unit != UNIT_STRIP && edges != 0) begin
          report($sformatf("clock gate %s passed %0d edges in %0d idle cycles", path, edges, window_cycles));
        end
      end
      WINDOW_STALL: begin
        // Stage B waits to hand over its residuals and stage C holds its word, so only their gates stay open.
        if ((unit == UNIT_STRIP || unit == UNIT_OTHER) && edges != 0) begin
          report($sformatf("clock gate %s passed %0d edges in %0d stalled cycles", path, edges,
                           window_cycles));
        end
      end
      default: begin
      end
    endcase
  end

endmodule

module ocs_macro_probe (
  input wire port_clock_a,
  input wire port_clock_b,
  input wire port_enable_a,
  input wire port_enable_b
);
  import ocs_gating_pkg::*;

  string path;
  int    edges = 0;
  int    enabled = 0;                          // cycles with a port enable high

  initial begin
    path = $sformatf("%m");
    macros++;
  end

  always @(posedge port_clock_a) edges++;
  always @(posedge port_clock_b) edges++;

  always @(mid_cycle) begin
    if (port_enable_a || port_enable_b) enabled++;
  end

  always @(window_open) begin
    edges = 0;
    enabled = 0;
  end

  always @(window_close) begin
    case (window_kind)
      WINDOW_ACTIVE: begin
        if (edges == 0 || enabled == 0) begin
          report($sformatf("macro %s was not used during the event", path));
        end
      end
      WINDOW_IDLE, WINDOW_STALL: begin
        if (edges != 0 || enabled != 0) begin
          report($sformatf("macro %s had a port enabled in %0d and clocked on %0d of %0d cycles", path,
                           enabled, edges, window_cycles));
        end
      end
      default: begin
      end
    endcase
  end

endmodule

bind ICGx1_ASAP7_75t_L ocs_gate_probe u_gating_probe (.GCLK(GCLK));

bind fakeregfile_64x64 ocs_macro_probe u_gating_probe (
  .port_clock_a  (rclk),
  .port_clock_b  (wclk),
  .port_enable_a (ren_in),
  .port_enable_b (wen_in)
);

bind fakeregfile_128x64 ocs_macro_probe u_gating_probe (
  .port_clock_a  (rclk),
  .port_clock_b  (wclk),
  .port_enable_a (ren_in),
  .port_enable_b (wen_in)
);

bind fakeram_256x64 ocs_macro_probe u_gating_probe (
  .port_clock_a  (clk),
  .port_clock_b  (1'b0),
  .port_enable_a (ce_in),
  .port_enable_b (1'b0)
);

module onega_cs_gating_tb;
  import ocs_gating_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int          MACROS       = 14;
  localparam logic [15:0] AREA_RESET   = 16'h4000;
  localparam int          PARTICLES    = 8;        // per event, two in each strip
  localparam int          HELD         = 24;       // per stalled event, more survivors than the output queue holds
  localparam int          WATCH_CYCLES = 256;
  localparam int          SETTLE       = 64;       // cycles between the last output word and an idle window
  localparam longint      WATCHDOG     = 20000;

  // DUT PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cand_tvalid = 1'b0;
  logic        cand_tready;
  logic [63:0] cand_tdata = '0;
  logic        cand_tlast = 1'b0;
  logic        rho_valid = 1'b0;
  logic        rho_ready;
  logic [31:0] rho_data = '0;
  logic        out_tvalid;
  logic        out_tready = 1'b0;
  logic [63:0] out_tdata;
  logic        out_tlast;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  onega_cs dut (.*);

  // RUN SETTINGS
  int unsigned seed = 1;
  real         period_ns = 1.111;
  int unsigned random_state = 1;

  // CLOCKS
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = seed * 32'h9E37_79B9 + 32'h1234_5677;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    forever begin
      #5.0 reg_clk = ~reg_clk;
    end
  end

  always @(negedge clk) -> mid_cycle;

  // COMMON
  longint cycle = 0;

  always @(posedge clk) cycle++;

  task automatic fail(input string message);
    $display("BENCH FAIL %s (at %0t, cycle %0d)", message, $realtime, cycle);
    $fatal(1, "%s", message);
  endtask

  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  initial begin
    while (cycle < WATCHDOG) @(posedge clk);
    fail($sformatf("watchdog, no finish within %0d cycles", WATCHDOG));
  end

  // STREAMS
  logic [64:0] cand_stream [$];                // {tlast, word}
  logic [31:0] rho_stream [$];
  logic [64:0] expected [$];                   // {tlast, word}
  int          events_out = 0;                 // since the last reset
  int          events_checked = 0;
  int          words_out = 0;

  // Inputs change at the falling edge, so a word moves on the next rising edge when valid and ready are both high
  // at the falling edge before it. The drivers offer whatever the sequence has queued.
  always @(negedge clk) begin
    if (cand_stream.size() != 0) begin
      cand_tdata = cand_stream[0][63:0];
      cand_tlast = cand_stream[0][64];
      cand_tvalid = 1'b1;
      if (cand_tready) void'(cand_stream.pop_front());
    end else begin
      cand_tvalid = 1'b0;
      cand_tlast = 1'b0;
    end
  end

  always @(negedge clk) begin
    if (rho_stream.size() != 0) begin
      rho_data = rho_stream[0];
      rho_valid = 1'b1;
      if (rho_ready) void'(rho_stream.pop_front());
    end else begin
      rho_valid = 1'b0;
    end
  end

  // The consumer sets out_tready in the same process that checks the word, to avoid a race with the sequence.
  bit out_ready_drive = 1'b0;

  always @(negedge clk) begin
    out_tready = out_ready_drive & rst_n;
    if (out_tvalid && out_tready) begin
      logic [64:0] want;
      if (expected.size() == 0) begin
        fail($sformatf("output word %0d (%h, last %b) with none expected", words_out, out_tdata, out_tlast));
      end
      want = expected.pop_front();
      if ({out_tlast, out_tdata} !== want) begin
        fail($sformatf("output word %0d of event %0d is %h last %b, expected %h last %b", words_out,
                       events_out, out_tdata, out_tlast, want[63:0], want[64]));
      end
      words_out++;
      if (out_tlast) begin
        events_out++;
        events_checked++;
      end
    end
  end

  task automatic wait_events(input int count);
    while (events_out < count) @(negedge clk);
    @(negedge clk);
  endtask

  // GHOST WINDOW
  function automatic int clamp_centre(input int index);
    return (index < 1) ? 1 : (index > 30) ? 30 : index;
  endfunction

  function automatic bit on_grid(input int index);
    return index >= 0 && index <= 31;
  endfunction

  // Ghost of window position p as row * 32 + column
  function automatic void window_ghosts(input logic [9:0] eta, input logic [9:0] phi, output int ghost [9]);
    int eta_cell;
    int eta_offset;
    int phi_cell;
    int phi_offset;
    int eta_distance;
    int phi_distance;
    int eta_sign;
    int phi_sign;
    int long_value;
    int short_value;
    bit long_eta;
    bit unclamped;
    int corner;

    eta_cell = int'(eta[9:5]);
    eta_offset = int'(eta[4:0]);
    phi_cell = int'(phi[9:5]);
    phi_offset = int'(phi[4:0]);

    for (int p = 0; p < 9; p++) begin
      ghost[p] = (clamp_centre(eta_cell) + p / 3 - 1) * 32 + clamp_centre(phi_cell) + p % 3 - 1;
    end

    eta_distance = (eta_offset >= 16) ? eta_offset - 16 : 16 - eta_offset;
    phi_distance = (phi_offset >= 16) ? phi_offset - 16 : 16 - phi_offset;
    eta_sign = (eta_offset >= 16) ? 1 : -1;
    phi_sign = (phi_offset >= 16) ? 1 : -1;
    long_eta = (eta_distance >= phi_distance);
    long_value = long_eta ? eta_distance : phi_distance;
    short_value = long_eta ? phi_distance : eta_distance;
    unclamped = eta_cell >= 1 && eta_cell <= 30 && phi_cell >= 1 && phi_cell <= 30;
    corner = (1 - eta_sign) * 3 + (1 - phi_sign);

    if (3 * long_value + short_value > 32 && unclamped) begin
      if (long_eta && on_grid(eta_cell + 2 * eta_sign)) begin
        ghost[corner] = (eta_cell + 2 * eta_sign) * 32 + phi_cell;
      end else if (!long_eta && on_grid(phi_cell + 2 * phi_sign)) begin
        ghost[corner] = eta_cell * 32 + phi_cell + 2 * phi_sign;
      end
    end
  endfunction

  // EVENT BUILDING
  // No two particles of an event share a ghost, so each keeps max(0, pT - sum of its nine start values).
  function automatic logic [15:0] start_value(input logic [15:0] rho);
    logic [31:0] product;
    product = (32'(rho) * 32'(AREA_RESET)) >> 16;
    return (product > 32'hFFFF) ? 16'hFFFF : product[15:0];
  endfunction

  // Density set with bands 0 to present - 1, the rest missing
  function automatic void build_set(input int present, output logic [15:0] start [8]);
    for (int band = 0; band < 8; band++) begin
      logic [15:0] rho;
      rho = 16'(256 + draw() % 7936);
      if (band < present) begin
        rho_stream.push_back({13'(draw()), 3'(band), rho});
        start[band] = start_value(rho);
      end else begin
        start[band] = 16'd0;
      end
    end
  endfunction

  task automatic build_event(input logic [15:0] start [8], input int particles, input bit survive);
    bit          used [1024];
    logic [64:0] words [$];
    logic [64:0] survivors [$];
    int          placeholder_at;

    placeholder_at = int'(draw() % (particles + 1));
    foreach (used[i]) used[i] = 1'b0;

    for (int i = 0; i <= particles; i++) begin
      logic [27:0] carried;
      logic [9:0]  eta;
      logic [9:0]  phi;
      logic [15:0] pt;
      int          ghost [9];
      int          total;
      int          residual;
      bit          clear;

      carried = 28'(draw());
      if (i == placeholder_at) begin
        words.push_back({1'b0, carried, 10'(draw()), 10'(draw()), 16'd0});
      end

      if (i < particles) begin
        // Rows inside band i % 8 first, any row after repeated overlaps, and a grid edge now and then
        for (int attempt = 0; attempt < 1000; attempt++) begin
          int eta_cell;
          int phi_cell;
          eta_cell = (attempt < 50) ? 4 * (i % 8) + 1 + int'(draw() % 2) : int'(draw() % 32);
          phi_cell = 8 * (i % 4) + int'(draw() % 8);
          if (draw() % 8 == 0) eta_cell = (draw() % 2 == 0) ? 0 : 31;
          if (draw() % 8 == 0) phi_cell = (i % 4 == 0) ? 0 : (i % 4 == 3) ? 31 : phi_cell;
          eta = {5'(eta_cell), 5'(draw())};
          phi = {5'(phi_cell), 5'(draw())};
          window_ghosts(eta, phi, ghost);
          clear = 1'b1;
          foreach (ghost[p]) if (used[ghost[p]]) clear = 1'b0;
          if (clear) break;
        end
        if (!clear) fail("no free window for a particle");
        foreach (ghost[p]) used[ghost[p]] = 1'b1;

        total = 0;
        foreach (ghost[p]) total += int'(start[ghost[p] / 128]);
        pt = survive ? 16'(total + 1 + int'(draw() % 20000)) : 16'(1 + draw() % 24000);
        residual = (int'(pt) > total) ? int'(pt) - total : 0;
        words.push_back({1'b0, carried, phi, eta, pt});
        if (residual > 0) survivors.push_back({1'b0, carried, phi, eta, 16'(residual)});
      end
    end

    words[words.size() - 1][64] = 1'b1;
    foreach (words[i]) cand_stream.push_back(words[i]);

    if (survivors.size() == 0) survivors.push_back({1'b1, 64'd0});
    survivors[survivors.size() - 1][64] = 1'b1;
    foreach (survivors[i]) expected.push_back(survivors[i]);
  endtask

  // OBSERVATION WINDOWS
  // A window opens and closes a quarter period after a falling edge, clear of both clock edges, so that the probes
  // count exactly the rising and falling edges in between.
  always @(posedge clk) begin
    if (window_kind != WINDOW_NONE) window_cycles++;
  end

  task automatic open_window(input window_t kind);
    @(negedge clk);
    #(period_ns / 4.0);
    window_kind = kind;
    window_cycles = 0;
    -> window_open;
  endtask

  // Called at a falling edge
  task automatic close_window();
    #(period_ns / 4.0);
    -> window_close;
    #(period_ns / 8.0);
    if (failures != 0) fail($sformatf("%0d clock gating checks failed", failures));
    window_kind = WINDOW_NONE;
  endtask

  task automatic watch(input window_t kind, input int cycles);
    logic [63:0] held_data;
    $display("NOTE %s window of %0d cycles from cycle %0d", window_name(kind), cycles, cycle);
    open_window(kind);
    held_data = out_tdata;
    repeat (cycles) begin
      @(negedge clk);
      case (kind)
        WINDOW_RESET: begin
          if (cand_tready || rho_ready) fail("a ready is high while rst_n is low");
        end
        WINDOW_IDLE: begin
          if (!cand_tready) fail("cand_tready is low while the block is idle");
          if (out_tvalid) fail("out_tvalid is high while the block is idle");
        end
        WINDOW_STALL: begin
          if (cand_tready) fail("cand_tready rose during the stall");
          if (!out_tvalid || out_tdata !== held_data) fail("the offered output word changed during the stall");
        end
        default: begin
        end
      endcase
    end
    close_window();
  endtask

  // At power-on the synchronizer asserts its output only at the first clk edge, so the window starts after the second.
  task automatic hold_reset();
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    watch(WINDOW_RESET, 6);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
  endtask

  // PHASES
  task automatic check_census();
    bit found;
    found = gates != 0 && macros == MACROS && lane_gates == 1 && output_gates == 1;
    foreach (strip_gates[strip]) found &= (strip_gates[strip] == 1);
    if (!found) begin
      fail($sformatf("probes found %0d clock gates (strips %p, lanes %0d, output %0d) and %0d macros", gates,
                     strip_gates, lane_gates, output_gates, macros));
    end
  endtask

  task automatic single_event();
    logic [15:0] start [8];
    open_window(WINDOW_ACTIVE);
    build_set(8, start);
    build_event(start, PARTICLES, 1'b0);
    wait_events(1);
    close_window();
  endtask

  // With out_tready low, three events fill the record store and stage A cannot open the fourth.
  task automatic stalled_events();
    logic [15:0] start [8];
    int          blocked;
    out_ready_drive = 1'b0;
    repeat (4) begin
      build_set(8, start);
      build_event(start, HELD, 1'b1);
    end
    blocked = 0;
    while (blocked < 1000) begin
      @(negedge clk);
      blocked = (cand_tvalid && !cand_tready) ? blocked + 1 : 0;
    end
    watch(WINDOW_STALL, WATCH_CYCLES);
    out_ready_drive = 1'b1;
  endtask

  // Sets 0 and 1 lose bands 6 and 7, and each closes on the next set's band 0, which opens that set at once in the
  // other half. Event 0 leaves before set 2 is sent, so that half 0 is free when set 1 closes.
  task automatic framing_events();
    logic [15:0] start [8];
    build_set(6, start);
    build_event(start, PARTICLES, 1'b0);
    build_set(6, start);
    wait_events(1);
    build_event(start, PARTICLES, 1'b0);
    build_set(8, start);
    build_event(start, PARTICLES, 1'b0);
  endtask

  // SEQUENCE
  initial begin
    @(negedge clk);
    check_census();
    hold_reset();
    reg_rst_n = 1'b1;
    out_ready_drive = 1'b1;

    single_event();
    repeat (SETTLE) @(negedge clk);
    watch(WINDOW_IDLE, WATCH_CYCLES);

    stalled_events();
    wait_events(5);
    repeat (SETTLE) @(negedge clk);
    watch(WINDOW_IDLE, WATCH_CYCLES);

    hold_reset();
    events_out = 0;
    framing_events();
    wait_events(3);
    if (expected.size() != 0) fail($sformatf("%0d expected output words never came", expected.size()));

    $display("NOTE %0d output words of %0d events checked in %0d cycles, %0d clock gates and %0d macros watched",
             words_out, events_checked, cycle, gates, macros);
    $display("BENCH PASS");
    $finish;
  end

endmodule
