// 256x64 single-port memory with a gated clock.
module ocs_sp_ram256 (
  input  logic        clk,
  input  logic        reset_active,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic ram_clk;

  ocs_clock_gate u_gate (
    .clk          (clk),
    .enable       (enable),
    .reset_active (reset_active),
    .test_enable  (test_enable),
    .gated_clk    (ram_clk)
  );

  fakeram_256x64 u_macro (
    .clk       (ram_clk),
    .ce_in     (enable),
    .we_in     (write_enable),
    .addr_in   (address),
    .wd_in     (write_data),
    .rd_out    (read_data)
  );

endmodule
