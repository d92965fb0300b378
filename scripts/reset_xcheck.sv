// Resets the design from an all-X start and checks that no control output stays unknown.
`timescale 1ns/1ps
module reset_xcheck_tb;

  localparam realtime CORE_HALF = 0.5555ns;    // 900 MHz
  localparam realtime PORT_HALF = 5ns;         // 100 MHz
  localparam realtime PORT_OFFSET = 3.3ns;     // reg_clk is asynchronous, so its edges avoid clk's
  localparam int CORE_CHECK_CYCLES = 200;
  localparam int PORT_CHECK_CYCLES = 20;

  // DESIGN PORTS
  // Handshake inputs are idle, the consumer is not ready and data inputs stay X, so that no
  // control output can take its value from them.
  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        cand_tvalid = 1'b0;
  logic        cand_tready;
  logic [63:0] cand_tdata = 'x;
  logic        cand_tlast = 1'bx;
  logic        rho_valid = 1'b0;
  logic        rho_ready;
  logic [31:0] rho_data = 'x;
  logic        out_tvalid;
  logic        out_tready = 1'b0;
  logic [63:0] out_tdata;
  logic        out_tlast;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'bx;
  logic [7:0]  reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  onega_cs dut (.*);

  // CLOCKS
  initial begin
    forever begin
      #(CORE_HALF) clk = ~clk;
    end
  end

  initial begin
    #(PORT_OFFSET);
    forever begin
      #(PORT_HALF) reg_clk = ~reg_clk;
    end
  end

  // SETTINGS
  int core_reset_cycles = 4;                   // the specification's minimum rst_n width
  int port_reset_cycles = 4;
  int unknown [string];
  realtime first_unknown [string];

  task automatic sample(string name, logic value);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
        first_unknown[name] = $realtime;
      end
      unknown[name]++;
    end
  endtask

  // RESETS
  // Both resets are low from time zero; each is released on its own clock's falling edge.
  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("port_reset_cycles=%d", port_reset_cycles));
    fork
      begin
        repeat (core_reset_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        $display("rst_n released at %0.3f ns after %0d clk edges", $realtime, core_reset_cycles);
        repeat (CORE_CHECK_CYCLES) begin
          @(negedge clk);
          sample("cand_tready", cand_tready);
          sample("rho_ready", rho_ready);
          sample("out_tvalid", out_tvalid);
          sample("out_tlast", out_tlast);
        end
      end
      begin
        repeat (port_reset_cycles) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        $display("reg_rst_n released at %0.3f ns after %0d reg_clk edges", $realtime, port_reset_cycles);
        repeat (PORT_CHECK_CYCLES) begin
          @(negedge reg_clk);
          sample("reg_ack", reg_ack);
        end
      end
    join

    // VERDICT
    foreach (unknown[name]) begin
      $display("FAIL: %s is unknown at %0d samples after reset, first at %0.3f ns", name, unknown[name], first_unknown[name]);
    end
    $display("checked cand_tready, rho_ready, out_tvalid, out_tlast for %0d clk cycles and reg_ack for %0d reg_clk cycles",
             CORE_CHECK_CYCLES, PORT_CHECK_CYCLES);
    $display("RESET %s", unknown.size() ? "FAIL" : "PASS");
    $finish;
  end

endmodule
