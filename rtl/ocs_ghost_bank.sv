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
  logic [255:0] touched;
  logic [255:0] touched_set;

  always_comb begin
    touched_set = '0;
    for (int s = 0; s < 4; s++) begin
      if (reaches(s) && issue_valid[s] && (issue_column[s][4:3] == BANK_NUMBER)) begin
        touched_set[{issue_row[s], issue_column[s][2:0]}] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_active || clear) begin
      touched <= '0;
    end else begin
      touched <= touched | touched_set;
    end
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
