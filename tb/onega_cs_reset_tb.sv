// Testbench of the survivor port under an asynchronous core reset in Onega-CS.
module onega_cs_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int     ROUNDS      = 8;
  localparam int     RESET_EDGES = 6;
  localparam int     READY_LIMIT = 16;         // cycles from rst_n rising to both readies
  localparam int     WORD_LIMIT  = 3000;       // cycles to wait for an output word
  localparam longint WATCHDOG    = 40000;

  // ROUNDS
  // Each round sends one event, takes some of its words and resets the core on the next one.
  // An event of no particles is a single placeholder and leaves as one word of zeros.
  localparam int PARTICLES       [ROUNDS] = '{1, 3, 1, 4, 5, 2, 0, 6};
  localparam int TAKEN           [ROUNDS] = '{0, 0, 0, 2, 4, 0, 0, 3};
  localparam int HOLD            [ROUNDS] = '{3, 5, 0, 8, 2, 4, 6, 1};   // cycles stalled before the reset
  localparam int ASSERT_PERCENT  [ROUNDS] = '{12, 31, 46, 63, 78, 93, 18, 55};
  localparam int RELEASE_PERCENT [ROUNDS] = '{40, 72, 15, 88, 27, 55, 66, 35};
  localparam bit READY_IN_RESET  [ROUNDS] = '{0, 0, 1, 1, 0, 1, 1, 0};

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

  // CLOCKS
  real period_ns = 1.111;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial forever #5.0 reg_clk = ~reg_clk;

  // BENCH STATE
  longint      cycle = 0;
  int          round = -1;                     // no check before the first round
  int          reset_edges = 0;
  int          words_taken = 0;                // of the current event
  int          errors = 0;
  int unsigned random_state = 32'h2545_F491;
  logic [64:0] cand_stream [$];                // {tlast, word}
  logic [31:0] rho_stream [$];
  logic [64:0] expected [$];                   // {tlast, word}

  always @(posedge clk) cycle++;

  initial begin
    while (cycle < WATCHDOG) @(posedge clk);
    $fatal(1, "watchdog, round %0d not finished after %0d cycles", round, WATCHDOG);
  end

  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // RESET CHECKS
  // Values read here are those before the edge, so they are what the edge samples.
  always @(posedge clk) begin
    if (round >= 0 && rst_n === 1'b0) begin
      reset_edges++;
      if (out_tvalid !== 1'b0) begin
        errors++;
        $error("round %0d, clk edge %0d with rst_n low: out_tvalid is %b on word %0d (%h, last %b)", round,
               reset_edges, out_tvalid, words_taken, out_tdata, out_tlast);
      end
      if (out_tvalid === 1'b1 && out_tready === 1'b1) begin
        errors++;
        $error("round %0d, clk edge %0d with rst_n low: word %0d (%h, last %b) taken", round, reset_edges,
               words_taken, out_tdata, out_tlast);
      end
      if (cand_tready !== 1'b0 || rho_ready !== 1'b0) begin
        errors++;
        $error("round %0d, clk edge %0d with rst_n low: cand_tready %b, rho_ready %b", round, reset_edges,
               cand_tready, rho_ready);
      end
    end
  end

  // SOURCES
  // Inputs change at the falling edge, and a word is popped when the ready seen there will take it at the
  // next rising edge.
  always @(negedge clk) begin
    cand_tvalid = cand_stream.size() != 0;
    if (cand_tvalid) begin
      {cand_tlast, cand_tdata} = cand_stream[0];
      if (cand_tready) void'(cand_stream.pop_front());
    end
  end

  always @(negedge clk) begin
    rho_valid = rho_stream.size() != 0;
    if (rho_valid) begin
      rho_data = rho_stream[0];
      if (rho_ready) void'(rho_stream.pop_front());
    end
  end

  // EVENTS
  // With every density at 0 the ghosts start empty, so each particle leaves with its own pT.
  task automatic queue_event(input int particles);
    for (int band = 0; band < 8; band++) rho_stream.push_back({13'd0, 3'(band), 16'd0});

    if (particles == 0) begin
      cand_stream.push_back({1'b1, 28'(draw()), 20'(draw()), 16'd0});
      expected.push_back({1'b1, 64'd0});
    end

    for (int index = 0; index < particles; index++) begin
      logic [64:0] word;
      word = {index == particles - 1, 28'(draw()), 20'(draw()), 16'(1 + draw() % 16'hFFFF)};
      cand_stream.push_back(word);
      expected.push_back(word);
    end
  endtask

  // CONSUMER
  task automatic check_word(input string what);
    logic [64:0] want;
    want = expected[words_taken];
    if ({out_tlast, out_tdata} !== want) begin
      errors++;
      $error("round %0d: %s word %0d is %h last %b, expected %h last %b", round, what, words_taken, out_tdata,
             out_tlast, want[63:0], want[64]);
    end
  endtask

  // Called at a falling edge, returns at the falling edge where out_tvalid is high
  task automatic wait_word();
    int waited;
    waited = 0;
    while (out_tvalid !== 1'b1) begin
      @(negedge clk);
      if (++waited > WORD_LIMIT) begin
        $fatal(1, "round %0d: no output word %0d within %0d cycles", round, words_taken, WORD_LIMIT);
      end
    end
  endtask

  task automatic take_words(input int count);
    repeat (count) begin
      wait_word();
      check_word("taken");
      out_tready = 1'b1;
      words_taken++;
      @(negedge clk);
      out_tready = 1'b0;
    end
  endtask

  // RESET
  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!(cand_tready === 1'b1 && rho_ready === 1'b1)) begin
      @(negedge clk);
      if (out_tvalid !== 1'b0) begin
        errors++;
        $error("round %0d: out_tvalid is %b before any event after the reset", round, out_tvalid);
      end
      if (++waited > READY_LIMIT) begin
        $fatal(1, "round %0d: readies not back %0d cycles after rst_n rose", round, READY_LIMIT);
      end
    end
  endtask

  task automatic power_on_reset();
    repeat (10) @(posedge clk);
    #(0.43 * period_ns);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    @(negedge clk);
    wait_ready();
  endtask

  // rst_n falls and rises between rising edges, and is low for exactly RESET_EDGES of them.
  task automatic pulse_reset();
    @(posedge clk);
    #(period_ns * ASSERT_PERCENT[round] / 100.0);
    rst_n = 1'b0;
    reset_edges = 0;
    if (READY_IN_RESET[round]) out_tready = 1'b1;
    $display("NOTE round %0d: rst_n falls %0d%% into cycle %0d on word %0d of %0d (last %b)%s", round,
             ASSERT_PERCENT[round], cycle, words_taken, expected.size(), out_tlast,
             READY_IN_RESET[round] ? " with out_tready high" : "");

    repeat (RESET_EDGES) @(posedge clk);
    #(period_ns * RELEASE_PERCENT[round] / 100.0);
    rst_n = 1'b1;
    out_tready = 1'b0;
    if (reset_edges != RESET_EDGES) begin
      $fatal(1, "round %0d: %0d clk edges checked in reset, expected %0d", round, reset_edges, RESET_EDGES);
    end

    @(negedge clk);
    wait_ready();
  endtask

  // SEQUENCE
  initial begin
    power_on_reset();

    for (int index = 0; index < ROUNDS; index++) begin
      round = index;
      words_taken = 0;
      expected.delete();
      queue_event(PARTICLES[round]);

      take_words(TAKEN[round]);
      wait_word();
      check_word("stalled");
      repeat (HOLD[round]) @(negedge clk);
      if (out_tvalid !== 1'b1) $fatal(1, "round %0d: stalled word %0d was dropped", round, words_taken);
      check_word("stalled");

      pulse_reset();
    end

    if (errors != 0) $fatal(1, "%0d checks failed", errors);
    $display("NOTE %0d resets checked in %0d cycles", ROUNDS, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
