// Behavioural 256x64 single-port RAM for project simulations

module fakeram_256x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] storage [0:255];

  // Write or read one word on an enabled edge
  // The output goes unknown after a write or an idle edge, so that logic
  // which samples it outside a read shows up in simulation.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      storage[addr_in] <= wd_in;
      rd_out <= 64'bx;
    end
    else if (ce_in) begin
      rd_out <= storage[addr_in];
    end
    else begin
      rd_out <= 64'bx;
    end
  end

endmodule
