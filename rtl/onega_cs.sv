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
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);
endmodule
