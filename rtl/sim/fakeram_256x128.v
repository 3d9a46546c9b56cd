// Behavioural model of the 256x128 bank macro

module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] memory [0:255];

  // Write or read on an enabled edge
  // The output goes unknown after any edge without a read, so logic that
  // samples an idle or writing macro shows up in simulation.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= 128'bx;
    end
    else if (ce_in) begin
      rd_out <= memory[addr_in];
    end
    else begin
      rd_out <= 128'bx;
    end
  end

endmodule
