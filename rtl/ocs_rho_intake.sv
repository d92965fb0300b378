// Density intake: band framing, density sets two deep and ghost start values.
module ocs_rho_intake
  import onega_cs_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_active,
  input  logic                           test_enable,

  // DENSITY STREAM
  input  logic                           rho_valid,
  output logic                           rho_ready,
  input  logic [31:0]                    rho_data,
  input  logic [15:0]                    ghost_area,

  // SETS
  input  logic                           b_loop_done,
  input  logic                           b_loop_half,
  output logic                           set_closed,       // pulse, a set closed and its start values are written
  // Lint counts the gated clock of each word as a separate driver.
  /* verilator lint_off MULTIDRIVEN */
  output logic [1:0][BANDS-1:0][15:0]    start_value,
  /* verilator lint_on MULTIDRIVEN */

  // REGISTERS
  output logic                           rho_synced,
  output logic                           rho_drop_pulse,
  output logic                           rho_damage_pulse
);

  // STATE
  logic        ready;
  logic        set_open;
  logic [2:0]  expected;         // next band of the open set
  logic        missing;          // a band of the open set was skipped
  logic        set_half;         // half of the open set, or of the next one
  logic [1:0]  set_busy;         // half in use until stage B's loop ends
  logic        holding;          // a band 0 word waits for a free half
  logic [15:0] held_rho;
  logic [15:0] held_area;
  logic [15:0] open_area;

  logic        take;
  logic [2:0]  band;
  logic [15:0] rho;

  assign rho_ready = ready & ~reset_active;
  assign take = rho_valid & ready;
  assign band = rho_data[18:16];
  assign rho = rho_data[15:0];

  // RULES
  logic       drop;
  logic       store;             // the word gives a start value of the open set
  logic       open_now;          // a set opens with the word
  logic       release_held;      // the held word opens its set
  logic       close_now;
  logic       damage;
  logic       hold_now;
  logic       open_half;
  logic [2:0] open_band;
  logic       first_missing;

  always_comb begin
    drop = 1'b0;
    store = 1'b0;
    open_now = 1'b0;
    release_held = 1'b0;
    close_now = 1'b0;
    damage = 1'b0;
    hold_now = 1'b0;
    open_half = set_half;
    open_band = band;
    first_missing = (band != 3'd0);

    if (take && !rho_synced) begin
      if (band == 3'd0) begin
        open_now = 1'b1;
      end else begin
        drop = 1'b1;
      end
    end else if (take && set_open) begin
      if (band == 3'd0) begin
        close_now = 1'b1;
        damage = 1'b1;
        open_half = ~set_half;
        if (set_busy[~set_half]) begin
          hold_now = 1'b1;
        end else begin
          open_now = 1'b1;
        end
      end else if (band >= expected) begin
        store = 1'b1;
        if (band == 3'd7) begin
          close_now = 1'b1;
          damage = missing | (band != expected);
        end
      end else begin
        drop = 1'b1;
      end
    end else if (take) begin
      open_now = 1'b1;
      if (band == 3'd7) begin
        close_now = 1'b1;
        damage = 1'b1;
      end
    end else if (holding && !set_busy[set_half]) begin
      release_held = 1'b1;
      open_band = 3'd0;
      first_missing = 1'b0;
    end
  end

  // SET TRACKING
  logic       synced_next;
  logic       open_next;
  logic       half_next;
  logic       holding_next;
  logic [1:0] busy_next;

  always_comb begin
    synced_next = rho_synced | open_now;
    open_next = set_open;
    half_next = set_half;
    holding_next = (holding & ~release_held) | hold_now;
    busy_next = set_busy;
    if (b_loop_done) begin
      busy_next[b_loop_half] = 1'b0;
    end
    if (close_now) begin
      open_next = 1'b0;
      half_next = ~set_half;
    end
    if (open_now || release_held) begin
      open_next = ~(close_now & ~hold_now & (band == 3'd7));
      busy_next[open_half] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_active) begin
      rho_synced <= 1'b0;
      set_open <= 1'b0;
      set_half <= 1'b0;
      set_busy <= '0;
      holding <= 1'b0;
      ready <= 1'b0;
    end else begin
      rho_synced <= synced_next;
      set_open <= open_next;
      set_half <= half_next;
      set_busy <= busy_next;
      holding <= holding_next;
      ready <= ~holding_next & (~synced_next | open_next | ~busy_next[half_next]);
    end
  end

  always_ff @(posedge clk) begin
    if (open_now || release_held) begin
      expected <= open_band + 3'd1;
      missing <= first_missing;
    end else if (store) begin
      expected <= band + 3'd1;
      missing <= missing | (band != expected);
    end
  end

  // AREA SAMPLES
  logic [15:0] product_area;

  always_ff @(posedge clk) begin
    if (hold_now) begin
      held_rho <= rho;
      held_area <= ghost_area;
    end
    if (open_now) begin
      open_area <= ghost_area;
    end else if (release_held) begin
      open_area <= held_area;
    end
  end

  always_comb begin
    if (open_now) begin
      product_area = ghost_area;
    end else if (release_held) begin
      product_area = held_area;
    end else begin
      product_area = open_area;
    end
  end

  // START VALUES
  // A product tag is {start value, set closes, half, band}.
  logic        product_valid;
  logic [5:0]  product_tag;
  logic        result_valid;
  logic [15:0] result_value;
  logic [5:0]  result_tag;

  assign product_valid = open_now | release_held | store | close_now;
  assign product_tag = {open_now | release_held | store, close_now, store ? set_half : open_half, open_band};

  ocs_area_multiplier #(
    .TAG_WIDTH (6)
  ) u_multiplier (
    .clk          (clk),
    .reset_active (reset_active),
    .in_valid     (product_valid),
    .rho          (release_held ? held_rho : rho),
    .area         (product_area),
    .in_tag       (product_tag),
    .out_valid    (result_valid),
    .out_value    (result_value),
    .out_tag      (result_tag)
  );

  // A set that opens starts with every band missing, at zero. The clear is registered to keep the density port
  // off the start value enables, and still comes a cycle before the first product.
  logic clear_valid;
  logic clear_half;

  always_ff @(posedge clk) begin
    if (reset_active) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= open_now | release_held;
    end
  end

  always_ff @(posedge clk) begin
    clear_half <= open_half;
  end

  // One clock gate per half and band
  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar band_index = 0; band_index < BANDS; band_index++) begin : g_band
      logic clear_write;
      logic result_write;
      logic start_enable;
      logic start_clk;

      assign clear_write = clear_valid && (clear_half == 1'(half));
      assign result_write = result_valid && result_tag[5] && (result_tag[3] == 1'(half))
                         && (result_tag[2:0] == 3'(band_index));
      assign start_enable = clear_write || result_write;

      ocs_clock_gate u_gate (
        .clk          (clk),
        .enable       (start_enable),
        .reset_active (reset_active),
        .test_enable  (test_enable),
        .gated_clk    (start_clk)
      );

      always_ff @(posedge start_clk) begin
        if (clear_write) begin
          start_value[half][band_index] <= 16'd0;
        end else if (result_write) begin
          start_value[half][band_index] <= result_value;
        end
      end
    end
  end

  // PULSES
  always_ff @(posedge clk) begin
    if (reset_active) begin
      set_closed <= 1'b0;
      rho_drop_pulse <= 1'b0;
      rho_damage_pulse <= 1'b0;
    end else begin
      set_closed <= result_valid & result_tag[4];
      rho_drop_pulse <= drop;
      rho_damage_pulse <= damage;
    end
  end

endmodule
