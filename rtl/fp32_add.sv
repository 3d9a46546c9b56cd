// FP32 adder for non-negative operands

module fp32_add (
  input  logic        clk,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] sum
);

  // Stage 1: order by exponent
  logic [7:0] exponent_a;
  logic [7:0] exponent_b;
  logic       swap;

  assign exponent_a = operand_a[30:23];
  assign exponent_b = operand_b[30:23];
  assign swap       = exponent_b > exponent_a;

  logic [7:0]  large_exponent;
  logic [23:0] large_significand;
  logic [23:0] small_significand;
  logic [7:0]  distance;

  always_ff @(posedge clk) begin
    if (swap) begin
      large_exponent    <= exponent_b;
      large_significand <= {1'b1, operand_b[22:0]};
      small_significand <= {exponent_a != 8'd0, operand_a[22:0]};
      distance          <= exponent_b - exponent_a;
    end
    else begin
      large_exponent    <= exponent_a;
      large_significand <= {exponent_a != 8'd0, operand_a[22:0]};
      small_significand <= {exponent_b != 8'd0, operand_b[22:0]};
      distance          <= exponent_a - exponent_b;
    end
  end

  // Stage 2: align with guard, round and sticky bits, then add
  logic [4:0]  align_shift;
  logic [26:0] aligned;
  logic [26:0] lost_mask;
  logic        lost;
  logic [27:0] raw_sum;
  logic [7:0]  exponent_2;

  assign align_shift = (distance > 8'd27) ? 5'd27 : distance[4:0];
  assign lost_mask   = (27'd1 << align_shift) - 27'd1;
  assign lost        = |({small_significand, 3'd0} & lost_mask);
  assign aligned     = ({small_significand, 3'd0} >> align_shift) | {26'd0, lost};

  always_ff @(posedge clk) begin
    raw_sum    <= {1'b0, large_significand, 3'd0} + {1'b0, aligned};
    exponent_2 <= large_exponent;
  end

  // Stage 3: normalize by one bit and round to nearest even
  logic        carry;
  logic [23:0] mantissa;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  exponent_3;

  assign carry      = raw_sum[27];
  assign mantissa   = carry ? raw_sum[27:4] : raw_sum[26:3];
  assign guard      = carry ? raw_sum[3] : raw_sum[2];
  assign sticky     = carry ? |raw_sum[2:0] : |raw_sum[1:0];
  assign round_up   = guard && (sticky || mantissa[0]);
  assign rounded    = {1'b0, mantissa} + {24'd0, round_up};
  assign exponent_3 = {2'd0, exponent_2} + {9'd0, carry} + {9'd0, rounded[24]};

  // Saturate above the largest finite number; the caller registers the sum
  always_comb begin
    if (exponent_2 == 8'd0) begin
      sum = 32'd0;
    end
    else if (exponent_3 > 10'd254) begin
      sum = 32'h7F7FFFFF;
    end
    else begin
      sum = {1'b0, exponent_3[7:0], rounded[22:0]};
    end
  end

endmodule
