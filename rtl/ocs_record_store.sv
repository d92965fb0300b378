// Candidate records of three events in two single-port memories, even and odd records apart.
module ocs_record_store
  import onega_cs_pkg::*;
(
  input  logic        clk,
  input  logic        reset_active,
  input  logic        test_enable,

  // WRITES FROM CAPTURE
  input  logic        write_valid,
  input  logic [1:0]  write_slot,
  input  logic [6:0]  write_index,
  input  logic [63:0] write_data,

  // READS FROM OUTPUT
  input  logic        read_valid,
  input  logic [1:0]  read_slot,
  input  logic [6:0]  read_index,
  output logic        read_grant,
  output logic [63:0] read_data
);

  logic [1:0]        bank_write;
  logic [1:0]        bank_read;
  logic [1:0][63:0]  bank_data;
  logic              read_bank_q;    // bank of the last read, selects read_data

  // BANK SELECT
  assign bank_write[0] = write_valid & !write_index[0];
  assign bank_write[1] = write_valid & write_index[0];
  assign bank_read[0]  = read_valid & !read_index[0];
  assign bank_read[1]  = read_valid & read_index[0];

  // Writes come from the candidate stream and cannot wait, so a read on the same bank is refused
  assign read_grant = read_valid & !(write_valid & (write_index[0] == read_index[0]));

  // MEMORIES
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [7:0] address;

    assign address = bank_write[b] ? {write_slot, write_index[6:1]} : {read_slot, read_index[6:1]};

    ocs_sp_ram256 u_ram (
      .clk          (clk),
      .reset_active (reset_active),
      .test_enable  (test_enable),
      .enable       (bank_write[b] | bank_read[b]),
      .write_enable (bank_write[b]),
      .address      (address),
      .write_data   (write_data),
      .read_data    (bank_data[b])
    );
  end

  // READ DATA
  always_ff @(posedge clk) begin
    read_bank_q <= read_index[0];
  end

  assign read_data = bank_data[read_bank_q];

endmodule
