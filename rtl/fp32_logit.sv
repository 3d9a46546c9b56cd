// Logit and quantized logit

module fp32_logit (
  input  logic        clk,
  input  logic [15:0] score,
  input  logic [31:0] scale,
  output logic [31:0] logit,
  output logic [20:0] logit_quantized
);

  // Stage 1 operands
  logic        score_negative;
  logic [14:0] ones_complement;
  logic [15:0] magnitude;
  logic [23:0] significand;
  logic [7:0]  scale_exponent;
  logic [3:0]  leading_one;

  assign score_negative = score[15];
  assign ones_complement = score[14:0] ^ {15{score_negative}};
  assign magnitude       = {1'b0, ones_complement} + {15'd0, score_negative};
  assign scale_exponent  = scale[30:23];
  assign significand     = {scale_exponent != 8'd0, scale[22:0]};

  // Find the leading one of the score magnitude
  always_comb begin
    leading_one = 4'd0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (magnitude[bit_index]) begin
        leading_one = 4'(bit_index);
      end
    end
  end

  // Stage 1: partial products
  logic [31:0] product_low;
  logic [30:0] product_high;
  logic [23:0] correction_1;
  logic [3:0]  normalize_shift_1;
  logic [8:0]  exponent_1;
  logic        zero_1;
  logic        sign_1;

  // Multiply the ones' complement, so a negative score adds the significand once more
  always_ff @(posedge clk) begin
    product_low       <= ones_complement[7:0] * significand;
    product_high      <= ones_complement[14:8] * significand;
    correction_1      <= score_negative ? significand : 24'd0;
    normalize_shift_1 <= 4'd15 - leading_one;
    exponent_1        <= {1'b0, scale_exponent} + {5'd0, leading_one};
    zero_1            <= (magnitude == 16'd0) || (scale_exponent == 8'd0);
    sign_1            <= score_negative ^ scale[31];
  end

  // Stage 2: full product
  logic [39:0] product_2;
  logic [3:0]  normalize_shift_2;
  logic [8:0]  exponent_2;
  logic        zero_2;
  logic        sign_2;

  // Add the partial products and the correction
  always_ff @(posedge clk) begin
    product_2         <= {8'd0, product_low} + {1'b0, product_high, 8'd0} + {16'd0, correction_1};
    normalize_shift_2 <= normalize_shift_1;
    exponent_2        <= exponent_1;
    zero_2            <= zero_1;
    sign_2            <= sign_1;
  end

  // Stage 3: normalize and round
  logic [39:0] normalized;
  logic        top;
  logic [23:0] mantissa;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  exponent_3;
  logic [31:0] logit_3;

  // Bring the leading one to bit 39 or 38
  assign normalized = product_2 << normalize_shift_2;
  assign top        = normalized[39];
  assign mantissa   = top ? normalized[39:16] : normalized[38:15];
  assign guard      = top ? normalized[15] : normalized[14];
  assign sticky     = top ? |normalized[14:0] : |normalized[13:0];

  // Round to nearest even
  assign round_up   = guard && (sticky || mantissa[0]);
  assign rounded    = {1'b0, mantissa} + {24'd0, round_up};
  assign exponent_3 = {1'b0, exponent_2} + {9'd0, top} + {9'd0, rounded[24]};

  // Saturate above the largest finite number
  always_ff @(posedge clk) begin
    if (zero_2) begin
      logit_3 <= 32'd0;
    end
    else if (exponent_3 > 10'd254) begin
      logit_3 <= {sign_2, 31'h7F7FFFFF};
    end
    else begin
      logit_3 <= {sign_2, exponent_3[7:0], rounded[22:0]};
    end
  end

  // Stage 4: quantize to four fraction bits
  logic [7:0]  logit_exponent;
  logic [24:0] logit_significand;
  logic        logit_negative;
  logic        saturate;
  logic [4:0]  right_shift;
  logic [24:0] shifted;
  logic [24:0] below_mask;
  logic        round_bit;
  logic        round_sticky;
  logic        increment;
  logic [20:0] quantized_operand;
  logic [20:0] quantized_sum;

  assign logit_exponent    = logit_3[30:23];
  assign logit_significand = {1'b0, logit_exponent != 8'd0, logit_3[22:0]};
  assign logit_negative    = logit_3[31];

  // Limit the shift to 4..25: from 25 on every value rounds to zero
  assign saturate = logit_exponent >= 8'd143;

  always_comb begin
    if (logit_exponent <= 8'd121) begin
      right_shift = 5'd25;
    end
    else if (saturate) begin
      right_shift = 5'd4;
    end
    else begin
      right_shift = 5'(8'd146 - logit_exponent);
    end
  end

  // Split the significand at the binary point of 16 x
  assign shifted      = logit_significand >> right_shift;
  assign below_mask   = (25'd1 << (right_shift - 5'd1)) - 25'd1;
  assign round_bit    = logit_significand[right_shift - 5'd1];
  assign round_sticky = |(logit_significand & below_mask);

  // Round half up: the magnitude of a negative value rounds up only past the half
  assign increment = logit_negative ? (round_bit && round_sticky) : round_bit;

  // Negate as ~q + 1 - increment
  assign quantized_operand = logit_negative ? ~shifted[20:0] : shifted[20:0];
  assign quantized_sum     = quantized_operand + {20'd0, increment ^ logit_negative};

  // Saturate to 21 bits
  always_ff @(posedge clk) begin
    logit <= logit_3;
    if (saturate) begin
      logit_quantized <= logit_negative ? 21'h100000 : 21'h0FFFFF;
    end
    else if (!logit_negative && quantized_sum[20]) begin
      logit_quantized <= 21'h0FFFFF;
    end
    else begin
      logit_quantized <= quantized_sum;
    end
  end

endmodule
