// Shifts a known pattern through every scan chain of the netlist and compares what comes out.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int ALTERNATING = 32;             // leading bits of 0101..., before the random part
  localparam int MAX_CYCLES = 16384;
  localparam int SEARCH = 64;                  // latency window searched when a chain fails
  localparam realtime HALF_PERIOD = 5ns;       // 100 MHz shift clock
  localparam realtime SAMPLE_DELAY = 4ns;      // after the tester's rising edge
  localparam int MAX_SKEW_PS = 3000;

  // DESIGN PORTS
  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        tester_clock = 1'b0;
  logic        rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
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
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  onega_cs dut (.*);

  // SETTINGS
  int length [CHAINS];
  int cycles;
  int margin = 256;
  int seed = 1;
  int port_skew_ps = 0;                        // reg_clk behind clk; negative puts clk behind
  realtime core_delay = 0ns;
  realtime port_delay = 0ns;

  bit   pattern  [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];

  // PATTERN
  // Each chain gets its own xorshift sequence, so a swap between chains shows.
  function automatic void make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [31:0] state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ (chain * 32'h2545_F491);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < ALTERNATING) begin
          pattern[chain][cycle] = (cycle + chain) % 2;
        end else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          pattern[chain][cycle] = state[0];
        end
      end
    end
  endfunction

  // Counts the cycles at or after `delay` where the output differs from the pattern.
  function automatic int mismatches(int chain, int delay, bit invert);
    int count = 0;
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (observed[chain][cycle] !== (pattern[chain][cycle - delay] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  // CLOCKS
  // The tester drives both clocks from one source in shift mode, so they rise together. A skew
  // between them is shifted correctly only where a lockup latch sits at the crossing, because the
  // latch passes the launching flop's value on the falling edge.
  always @(tester_clock) begin
    clk <= #(core_delay) tester_clock;
  end

  always @(tester_clock) begin
    reg_clk <= #(port_delay) tester_clock;
  end

  // SHIFT
  initial begin
    automatic int longest = 0;
    automatic bit failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("FAIL: no length for chain %0d", chain);
        $fatal(1);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    void'($value$plusargs("margin=%d", margin));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("port_skew_ps=%d", port_skew_ps));
    if (port_skew_ps > MAX_SKEW_PS || port_skew_ps < -MAX_SKEW_PS) begin
      $display("FAIL: a skew of %0d ps is beyond the testbench's %0d", port_skew_ps, MAX_SKEW_PS);
      $fatal(1);
    end
    port_delay = port_skew_ps > 0 ? port_skew_ps * 1ps : 0ns;
    core_delay = port_skew_ps < 0 ? -port_skew_ps * 1ps : 0ns;
    cycles = longest + margin + 1;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL: %0d cycles exceed the testbench's %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end
    make_patterns();

    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    for (int cycle = 1; cycle < cycles; cycle++) begin
      #(HALF_PERIOD);
      tester_clock = 1'b1;
      #(SAMPLE_DELAY);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
      #(HALF_PERIOD - SAMPLE_DELAY);
      tester_clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // CHECK
    // A chain of n QN-only flops inverts when n is odd, and its first known bit must come out
    // after exactly n rising edges, when the X of the start state has been shifted out.
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit invert = length[chain] % 2;
      automatic int errors = mismatches(chain, length[chain], invert);
      automatic bit known_early = length[chain] > 1 && observed[chain][length[chain] - 1] !== 1'bx;
      if (errors == 0 && !known_early) begin
        $display("chain %0d: PASS, %0d flops, %0d bits compared, %s", chain, length[chain],
                 cycles - length[chain], invert ? "inverted" : "not inverted");
      end else begin
        automatic int found_delay = -1;
        automatic bit found_invert = 1'b0;
        failed = 1'b1;
        for (int delay = length[chain] - SEARCH; delay <= length[chain] + SEARCH; delay++) begin
          if (delay >= 1 && delay < cycles - 16 && found_delay < 0) begin
            if (mismatches(chain, delay, 1'b0) == 0) begin
              found_delay = delay;
            end else if (mismatches(chain, delay, 1'b1) == 0) begin
              found_delay = delay;
              found_invert = 1'b1;
            end
          end
        end
        if (found_delay >= 0) begin
          $display("FAIL: chain %0d returns its pattern after %0d cycles %s, expected %0d %s",
                   chain, found_delay, found_invert ? "inverted" : "not inverted",
                   length[chain], invert ? "inverted" : "not inverted");
        end else begin
          $display("FAIL: chain %0d: %0d of %0d bits differ after %0d cycles, and no latency within %0d of it returns the pattern",
                   chain, errors, cycles - length[chain], length[chain], SEARCH);
        end
        if (known_early) begin
          $display("FAIL: chain %0d gives a known bit %0d cycles after the X start", chain, length[chain] - 1);
        end
      end
    end
    $display("SCAN %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
