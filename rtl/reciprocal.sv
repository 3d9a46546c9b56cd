// Reciprocal of the running sum

module reciprocal (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [31:0] sum,
  output logic [16:0] quotient,
  output logic [7:0]  sum_exponent
);

  // Divide 2**39 by the significand, one quotient bit a cycle
  logic [4:0]  count;
  logic [24:0] remainder;
  logic [22:0] divisor;
  logic [25:0] difference;
  logic        quotient_bit;

  assign difference   = {1'b0, remainder} - {3'b001, divisor};
  assign quotient_bit = !difference[25];

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 5'd0;
    end
    else if (start) begin
      count <= 5'd17;
    end
    else if (count != 5'd0) begin
      count <= count - 5'd1;
    end
  end

  // Start from 2**23, the dividend above the 17 quotient bits
  always_ff @(posedge clk) begin
    if (start) begin
      remainder    <= 25'h0800000;
      divisor      <= sum[22:0];
      sum_exponent <= sum[30:23];
      quotient     <= 17'd0;
    end
    else if (count != 5'd0) begin
      remainder <= quotient_bit ? {difference[23:0], 1'b0} : {remainder[23:0], 1'b0};
      quotient  <= {quotient[15:0], quotient_bit};
    end
  end

endmodule
