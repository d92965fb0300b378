// Simulation model of the 64x64 two-port register file, from its LEF pins.
// A read on an edge that writes the same word returns the complement of the
// stored word, standing in for the undefined data of the real macro.
module fakeregfile_64x64 (
  output reg  [63:0] rdata_out,
  input  wire [63:0] wdata_in,
  input  wire [5:0]  raddr_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wmask_in,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire        wclk,
  input  wire        rclk
);

  reg [63:0] mem [0:63];
  integer i;

  // Random contents at power-up
  initial begin
    for (i = 0; i < 64; i = i + 1) begin
      mem[i] = {$urandom, $urandom};
    end
    rdata_out = {$urandom, $urandom};
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in)) begin
        rdata_out <= ~mem[raddr_in];
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
