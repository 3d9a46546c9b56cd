// Integrated clock gate model

// The kit's ICG cells share one statetable: while CLK is low the latch
// follows ENA | SE, while CLK is high it holds, and GCLK is CLK & latch.
module scan_clock_gate (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  // Open the latch while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
