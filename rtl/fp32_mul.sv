// FP32 multiplier

module fp32_mul (
  input  logic        clk,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] product
);

  // Operand fields
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [23:0] significand_a;
  logic [23:0] significand_b;

  assign exponent_a    = operand_a[30:23];
  assign exponent_b    = operand_b[30:23];
  assign significand_a = {exponent_a != 8'd0, operand_a[22:0]};
  assign significand_b = {exponent_b != 8'd0, operand_b[22:0]};

  // Stage 1: partial products
  logic [35:0] product_low;
  logic [35:0] product_high;
  logic [9:0]  exponent_1;
  logic        zero_1;
  logic        sign_1;

  always_ff @(posedge clk) begin
    product_low  <= significand_a * significand_b[11:0];
    product_high <= significand_a * significand_b[23:12];
    exponent_1   <= {2'd0, exponent_a} + {2'd0, exponent_b} - 10'd127;
    zero_1       <= (exponent_a == 8'd0) || (exponent_b == 8'd0);
    sign_1       <= operand_a[31] ^ operand_b[31];
  end

  // Stage 2: full product, normalized by one bit
  logic [47:0] full_product;
  logic        top;
  logic [23:0] mantissa_2;
  logic        guard_2;
  logic        sticky_2;
  logic [9:0]  exponent_2;
  logic        zero_2;
  logic        sign_2;

  assign full_product = {12'd0, product_low} + {product_high, 12'd0};
  assign top          = full_product[47];

  always_ff @(posedge clk) begin
    mantissa_2 <= top ? full_product[47:24] : full_product[46:23];
    guard_2    <= top ? full_product[23] : full_product[22];
    sticky_2   <= top ? |full_product[22:0] : |full_product[21:0];
    exponent_2 <= exponent_1 + {9'd0, top};
    zero_2     <= zero_1;
    sign_2     <= sign_1;
  end

  // Stage 3: round to nearest even
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  exponent_3;

  assign round_up   = guard_2 && (sticky_2 || mantissa_2[0]);
  assign rounded    = {1'b0, mantissa_2} + {24'd0, round_up};
  assign exponent_3 = exponent_2 + {9'd0, rounded[24]};

  // Flush below the smallest normal number, saturate above the largest
  always_ff @(posedge clk) begin
    if (zero_2 || $signed(exponent_3) <= 0) begin
      product <= 32'd0;
    end
    else if ($signed(exponent_3) > 254) begin
      product <= {sign_2, 31'h7F7FFFFF};
    end
    else begin
      product <= {sign_2, exponent_3[7:0], rounded[22:0]};
    end
  end

endmodule
