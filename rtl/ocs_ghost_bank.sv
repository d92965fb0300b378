// Valid bits and write crossbar of one ghost bank.
module ocs_ghost_bank
  import onega_cs_pkg::*;
#(
  parameter int BANK = 0
)
(
  input  logic             clk,
  input  logic             reset_active,
  input  logic             test_enable,
  input  logic             clear,                // start of an update

  // VALID BIT LOOKUP, for the heads of the lanes
  input  logic [3:0][4:0]  head_row,
  input  logic [3:0][4:0]  head_column,
  output logic [3:0]       head_touched,         // head ghost is in this bank and used

  // VALID BIT SET, from the issue register
  input  logic [3:0]       issue_valid,
  input  logic [3:0][4:0]  issue_row,
  input  logic [3:0][4:0]  issue_column,

  // RESULT STAGE 1 OF THE LANES
  input  logic [3:0]       result_valid,
  input  logic [3:0][4:0]  result_row,
  input  logic [3:0][4:0]  result_column,
  input  logic [3:0][63:0] result_word,

  // MEMORY WRITE PORT
  output logic             write_enable,
  output logic [5:0]       write_address,
  output logic [63:0]      write_data,
  output logic [63:0]      write_mask
);

  localparam logic [1:0] BANK_NUMBER = 2'(BANK);

  // Only the lanes of this strip and its two neighbours reach the bank.
  function automatic logic reaches(int lane);
    return (lane >= BANK - 1) && (lane <= BANK + 1);
  endfunction

  // VALID BITS, index row * 8 + column[2:0]
  // Lint counts the gated clock of each word as a separate driver.
  /* verilator lint_off MULTIDRIVEN */
  logic [255:0] touched;
  /* verilator lint_on MULTIDRIVEN */
  logic [255:0] touched_set;

  always_comb begin
    touched_set = '0;
    for (int s = 0; s < 4; s++) begin
      if (reaches(s) && issue_valid[s] && (issue_column[s][4:3] == BANK_NUMBER)) begin
        touched_set[{issue_row[s], issue_column[s][2:0]}] = 1'b1;
      end
    end
  end

  // The row enables are decoded from the issue rows alone, which keeps the column decode off the gate enables.
  logic [31:0] row_set;

  always_comb begin
    row_set = '0;
    for (int s = 0; s < 4; s++) begin
      if (reaches(s) && issue_valid[s] && (issue_column[s][4:3] == BANK_NUMBER)) begin
        row_set[issue_row[s]] = 1'b1;
      end
    end
  end

  // One clock gate per row of eight bits
  for (genvar row = 0; row < 32; row++) begin : g_row
    logic row_enable;
    logic row_clk;

    assign row_enable = clear || row_set[row];

    ocs_clock_gate u_gate (
      .clk          (clk),
      .enable       (row_enable),
      .reset_active (reset_active),
      .test_enable  (test_enable),
      .gated_clk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (reset_active || clear) begin
        touched[8 * row +: 8] <= '0;
      end else begin
        touched[8 * row +: 8] <= touched[8 * row +: 8] | touched_set[8 * row +: 8];
      end
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
      if (!reset_active) begin
        assert (row_enable || !(clear || (touched_set[8 * row +: 8] != 8'd0)))
          else $error("ghost valid row %0d of bank %0d written while its clock gate is closed", row, BANK);
      end
    end
`endif
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      head_touched[s] = reaches(s)
                     && (head_column[s][4:3] == BANK_NUMBER)
                     && touched[{head_row[s], head_column[s][2:0]}];
    end
  end

  // WRITE CROSSBAR
  always_comb begin
    write_enable = 1'b0;
    write_address = '0;
    write_data = '0;
    write_mask = '0;
    for (int s = 0; s < 4; s++) begin
      if (reaches(s) && result_valid[s] && (result_column[s][4:3] == BANK_NUMBER)) begin
        write_enable = 1'b1;
        write_address = write_address | {result_row[s], result_column[s][2]};
        write_data = write_data | result_word[s];
        write_mask = write_mask | (64'hFFFF << (16 * result_column[s][1:0]));
      end
    end
  end

endmodule
