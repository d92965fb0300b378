// Simulation model of the 256x64 single-port memory, from its LEF pins.
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [63:0] wd_in,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire        ce_in,
  input  wire        clk
);

  reg [63:0] mem [0:255];
  integer i;

  // Random contents at power-up
  initial begin
    for (i = 0; i < 256; i = i + 1) begin
      mem[i] = {$urandom, $urandom};
    end
    rd_out = {$urandom, $urandom};
  end

  // A write returns the complement of the old word, since the real read data is undefined then
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= ~mem[addr_in];
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
