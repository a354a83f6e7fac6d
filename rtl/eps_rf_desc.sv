// Descriptor FIFO storage, 128 words of 64 bits, one write and one read port
module eps_rf_desc (
  input  logic        clk,
  input  logic        write,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        read,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  fakeregfile_128x64 u_rf (
    .wclk(clk),
    .rclk(clk),
    .wen_in(write),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in({64{1'b1}}),
    .ren_in(read),
    .raddr_in(raddr),
    .rdata_out(rdata)
  );

endmodule
