// Behavioural model of the 128x64 register file

module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] memory [0:127];

  // Read: the data changes only after an enabled read edge. A read at the
  // edge of a write to the same entry returns the old data.
  always @(posedge rclk)
    if (ren_in)
      rdata_out <= memory[raddr_in];

  // Write the bits whose mask bit is 1
  always @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

endmodule
