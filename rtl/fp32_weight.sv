// Weight of a quantized distance

module fp32_weight (
  input  logic [20:0] distance,
  output logic        far,
  output logic [7:0]  mantissa,
  output logic [3:0]  shift
);

  // Zero weight from 16 units below the maximum, or for a negative distance
  assign far   = |distance[20:8];
  assign shift = distance[7:4];

  // Look up round(255 * 2**(-f/16))
  always_comb begin
    case (distance[3:0])
      4'd0:    mantissa = 8'd255;
      4'd1:    mantissa = 8'd244;
      4'd2:    mantissa = 8'd234;
      4'd3:    mantissa = 8'd224;
      4'd4:    mantissa = 8'd214;
      4'd5:    mantissa = 8'd205;
      4'd6:    mantissa = 8'd197;
      4'd7:    mantissa = 8'd188;
      4'd8:    mantissa = 8'd180;
      4'd9:    mantissa = 8'd173;
      4'd10:   mantissa = 8'd165;
      4'd11:   mantissa = 8'd158;
      4'd12:   mantissa = 8'd152;
      4'd13:   mantissa = 8'd145;
      4'd14:   mantissa = 8'd139;
      default: mantissa = 8'd133;
    endcase
  end

endmodule
