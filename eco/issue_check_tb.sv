// Port-level check of the issue stage's grants against the reference model's schedule.
module issue_check_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANE_DEPTH  = 512;
  localparam int CYCLE_DEPTH = 512;
  localparam int MAX_UPDATES = 64;

  // MODEL DATA
  logic [19:0] pairs [MAX_UPDATES * 4 * LANE_DEPTH];   // valid, bin, column, row, particle
  logic [4:0]  grants [MAX_UPDATES * CYCLE_DEPTH];     // cycle valid, granted lanes

  // DUT PORTS
  logic            clk = 1'b0;
  logic            reset_active = 1'b1;
  logic            issue_enable = 1'b0;
  logic [3:0]      head_valid;
  logic [3:0][4:0] head_particle;
  logic [3:0][4:0] head_row;
  logic [3:0][4:0] head_column;
  logic [3:0][3:0] head_bin;
  logic [3:0]      grant;
  logic [3:0]      ghost_read_enable;
  logic [3:0][5:0] ghost_read_address;

  always #0.5 clk = ~clk;

  int update;
  int head [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [19:0] entry;
      entry = pairs[(update * 4 + s) * LANE_DEPTH + head[s]];
      head_valid[s] = entry[19];
      head_bin[s] = entry[18:15];
      head_column[s] = entry[14:10];
      head_row[s] = entry[9:5];
      head_particle[s] = entry[4:0];
    end
  end

  ocs_issue dut (
    .clk                   (clk),
    .reset_active          (reset_active),
    .issue_enable          (issue_enable),
    .start_value           ('0),
    .head_valid            (head_valid),
    .head_particle         (head_particle),
    .head_row              (head_row),
    .head_column           (head_column),
    .head_bin              (head_bin),
    .head_touched          ('0),
    .grant                 (grant),
    .ghost_read_enable     (ghost_read_enable),
    .ghost_read_address    (ghost_read_address),
    .result_valid          ('0),
    .result_particle       ('0),
    .result_row            ('0),
    .result_column         ('0),
    .issue_valid           (),
    .issue_particle        (),
    .issue_row             (),
    .issue_column          (),
    .issue_start_value     (),
    .issue_use_start       (),
    .issue_bank_select     (),
    .issue_particle_select (),
    .issue_word_select     ()
  );

  // RUN
  initial begin
    string folder;
    int    file;
    int    updates;
    int    cycles;
    int    failures;

    if (!$value$plusargs("data=%s", folder)) $fatal(1, "ISSUE CHECK FAIL: no +data folder");
    $readmemh({folder, "/pairs.hex"}, pairs);
    $readmemh({folder, "/grants.hex"}, grants);
    file = $fopen({folder, "/updates.txt"}, "r");
    if ((file == 0) || ($fscanf(file, "%d", updates) != 1) || (updates < 1) || (updates > MAX_UPDATES)) begin
      $fatal(1, "ISSUE CHECK FAIL: no update count in %s", folder);
    end

    cycles = 0;
    failures = 0;
    update = 0;
    head = '{0, 0, 0, 0};
    repeat (3) @(negedge clk);
    reset_active = 1'b0;

    for (int u = 0; u < updates; u++) begin
      // Two cycles with the loop off come before every update.
      update = u;
      head = '{0, 0, 0, 0};
      issue_enable = 1'b0;
      repeat (2) @(negedge clk);
      issue_enable = 1'b1;

      for (int c = 0; grants[u * CYCLE_DEPTH + c][4]; c++) begin
        logic [3:0] banks;
        #0.25;
        banks = '0;
        for (int s = 0; s < 4; s++) begin
          if (grant[s]) banks[head_column[s][4:3]] = 1'b1;
        end
        if ((grant !== grants[u * CYCLE_DEPTH + c][3:0]) || (ghost_read_enable !== banks)) begin
          failures++;
          if (failures <= 10) begin
            $display("update %0d cycle %0d: grant %b, expected %b, ghost read enable %b", u, c, grant,
                     grants[u * CYCLE_DEPTH + c][3:0], ghost_read_enable);
          end
        end
        // Heads move after the edge that takes the pointer.
        banks = grant;
        cycles++;
        @(negedge clk);
        for (int s = 0; s < 4; s++) begin
          if (banks[s]) head[s]++;
        end
      end
    end

    $display("%0d updates, %0d issue cycles, %0d mismatches", updates, cycles, failures);
    if (failures != 0) begin
      $error("ISSUE CHECK FAIL");
    end else begin
      $display("ISSUE CHECK PASS");
    end
    $finish;
  end

endmodule
