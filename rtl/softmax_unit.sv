// Online softmax unit

module softmax_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic        step_start,
  input  logic [31:0] cfg_scale,
  input  logic [7:0]  emax,
  input  logic        logit_valid,
  input  logic        logit_pass,
  input  logic        logit_token_valid,
  input  logic        logit_last,
  input  logic [15:0] logit_score,
  output logic        quantized_valid,
  output logic        quantized_token_valid,
  output logic [20:0] quantized,
  output logic [20:0] max_quantized,
  output logic [31:0] sum,
  output logic        score_done
);

  // Effective scale
  logic [7:0]  scale_exponent;
  logic [9:0]  raised_exponent;
  logic [31:0] effective_scale;

  assign scale_exponent  = cfg_scale[30:23];
  assign raised_exponent = {2'd0, scale_exponent} + {2'd0, emax} - 10'd127;

  // Raise the scale exponent by the head exponent at the start of a step
  always_ff @(posedge clk) begin
    if (step_start) begin
      if (scale_exponent == 8'd0 || emax == 8'd0 || $signed(raised_exponent) <= 0) begin
        effective_scale <= 32'd0;
      end
      else if ($signed(raised_exponent) > 254) begin
        effective_scale <= {cfg_scale[31], 31'h7F7FFFFF};
      end
      else begin
        effective_scale <= {cfg_scale[31], raised_exponent[7:0], cfg_scale[22:0]};
      end
    end
  end

  // Logit pipeline
  logic [31:0] logit;
  logic [20:0] logit_quantized;

  fp32_logit u_logit (
    .clk             (clk),
    .score           (logit_score),
    .scale           (effective_scale),
    .logit           (logit),
    .logit_quantized (logit_quantized)
  );

  // Slot tags beside the logit pipeline
  logic [3:0] tag_valid;
  logic [3:0] tag_pass;
  logic [3:0] tag_token_valid;
  logic [3:0] tag_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= 4'd0;
    end
    else begin
      tag_valid <= {tag_valid[2:0], logit_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_pass        <= {tag_pass[2:0], logit_pass};
    tag_token_valid <= {tag_token_valid[2:0], logit_token_valid};
    tag_last        <= {tag_last[2:0], logit_last};
  end

  // Quantized logits of the value pass
  assign quantized_valid       = tag_valid[3] && tag_pass[3];
  assign quantized_token_valid = tag_token_valid[3];
  assign quantized             = logit_quantized;

  // Update stage 1: compare with the running maximum
  logic        score_slot;
  logic        score_token;
  logic        first;
  logic        above;
  logic        greater;
  logic [31:0] maximum;
  logic [20:0] distance;
  logic [20:0] rise;
  logic [20:0] fall;

  assign score_slot  = tag_valid[3] && !tag_pass[3];
  assign score_token = score_slot && tag_token_valid[3];

  // Compare sign and magnitude: a zero logit is always +0
  always_comb begin
    if (logit[31] != maximum[31]) begin
      above = !logit[31];
    end
    else if (logit[31]) begin
      above = logit[30:0] < maximum[30:0];
    end
    else begin
      above = logit[30:0] > maximum[30:0];
    end
  end

  // Take d = xq - mq on a new maximum, t = mq - xq otherwise
  assign greater  = first || above;
  assign rise     = logit_quantized - max_quantized;
  assign fall     = max_quantized - logit_quantized;
  assign distance = greater ? rise : fall;

  // Mark the first token with data of each step
  always_ff @(posedge clk) begin
    if (rst || step_start) begin
      first <= 1'b1;
    end
    else if (score_token) begin
      first <= 1'b0;
    end
  end

  // Keep the maximum
  always_ff @(posedge clk) begin
    if (score_token && greater) begin
      maximum       <= logit;
      max_quantized <= logit_quantized;
    end
  end

  logic        update_valid_1;
  logic        update_token_1;
  logic        update_first_1;
  logic        update_greater_1;
  logic        update_last_1;
  logic [20:0] distance_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid_1 <= 1'b0;
    end
    else begin
      update_valid_1 <= score_slot;
    end
  end

  always_ff @(posedge clk) begin
    update_token_1   <= score_token;
    update_first_1   <= first;
    update_greater_1 <= greater;
    update_last_1    <= tag_last[3];
    distance_1       <= distance;
  end

  // Update stage 2: rescale factor and addend code
  logic        far;
  logic [7:0]  weight_mantissa;
  logic [3:0]  weight_shift;
  logic [31:0] rescale_table;
  logic [7:0]  rescale_exponent;
  logic [31:0] rescale;

  fp32_weight u_weight (
    .distance (distance_1),
    .far      (far),
    .mantissa (weight_mantissa),
    .shift    (weight_shift)
  );

  // Look up the nearest FP32 value of 2**(-f/16)
  always_comb begin
    case (distance_1[3:0])
      4'd0:    rescale_table = 32'h3F800000;
      4'd1:    rescale_table = 32'h3F75257D;
      4'd2:    rescale_table = 32'h3F6AC0C7;
      4'd3:    rescale_table = 32'h3F60CCDF;
      4'd4:    rescale_table = 32'h3F5744FD;
      4'd5:    rescale_table = 32'h3F4E248C;
      4'd6:    rescale_table = 32'h3F45672A;
      4'd7:    rescale_table = 32'h3F3D08A4;
      4'd8:    rescale_table = 32'h3F3504F3;
      4'd9:    rescale_table = 32'h3F2D583F;
      4'd10:   rescale_table = 32'h3F25FED7;
      4'd11:   rescale_table = 32'h3F1EF532;
      4'd12:   rescale_table = 32'h3F1837F0;
      4'd13:   rescale_table = 32'h3F11C3D3;
      4'd14:   rescale_table = 32'h3F0B95C2;
      default: rescale_table = 32'h3F05AAC3;
    endcase
  end

  // Scale by 2**-(d div 16)
  assign rescale_exponent = rescale_table[30:23] - {4'd0, weight_shift};
  assign rescale          = far ? 32'd0 : {1'b0, rescale_exponent, rescale_table[22:0]};

  // Select L * 0 + 255, L * R(d) + 255 or L * 1 + W(t), with the addend as a code
  logic        update_valid_2;
  logic        update_token_2;
  logic        update_last_2;
  logic [31:0] factor_2;
  logic [12:0] addend_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid_2 <= 1'b0;
    end
    else begin
      update_valid_2 <= update_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    update_token_2 <= update_token_1;
    update_last_2  <= update_last_1;
    addend_2       <= {update_greater_1, far, weight_mantissa[6:0], weight_shift};
    if (update_first_1) begin
      factor_2 <= 32'd0;
    end
    else if (update_greater_1) begin
      factor_2 <= rescale;
    end
    else begin
      factor_2 <= 32'h3F800000;
    end
  end

  // Update stages 3 to 5: rescale the running sum
  logic [31:0] product;

  fp32_mul u_rescale (
    .clk       (clk),
    .operand_a (sum),
    .operand_b (factor_2),
    .product   (product)
  );

  logic [2:0]  product_valid;
  logic [2:0]  product_token;
  logic [2:0]  product_last;
  logic [12:0] addend_3;
  logic [12:0] addend_4;
  logic [12:0] addend_5;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 3'd0;
    end
    else begin
      product_valid <= {product_valid[1:0], update_valid_2};
    end
  end

  always_ff @(posedge clk) begin
    product_token <= {product_token[1:0], update_token_2};
    product_last  <= {product_last[1:0], update_last_2};
    addend_3      <= addend_2;
    addend_4      <= addend_3;
    addend_5      <= addend_4;
  end

  // Update stages 6 to 8: add and write the running sum
  logic        addend_unit;
  logic        addend_far;
  logic [6:0]  addend_mantissa;
  logic [3:0]  addend_shift;
  logic [31:0] addend;
  logic [31:0] new_sum;

  assign {addend_unit, addend_far, addend_mantissa, addend_shift} = addend_5;

  // Expand the addend: every weight mantissa has its leading one at bit 7
  always_comb begin
    if (addend_unit) begin
      addend = 32'h437F0000;
    end
    else if (addend_far) begin
      addend = 32'd0;
    end
    else begin
      addend = {1'b0, 8'd134 - {4'd0, addend_shift}, addend_mantissa, 16'd0};
    end
  end

  fp32_add u_accumulate (
    .clk       (clk),
    .operand_a (product),
    .operand_b (addend),
    .sum       (new_sum)
  );

  logic [1:0] add_valid;
  logic [1:0] add_token;
  logic [1:0] add_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      add_valid <= 2'd0;
    end
    else begin
      add_valid <= {add_valid[0], product_valid[2]};
    end
  end

  always_ff @(posedge clk) begin
    add_token <= {add_token[0], product_token[2]};
    add_last  <= {add_last[0], product_last[2]};
  end

  // Clear the sum at the start of a step
  always_ff @(posedge clk) begin
    if (rst || step_start) begin
      sum <= 32'd0;
    end
    else if (add_valid[1] && add_token[1]) begin
      sum <= new_sum;
    end
  end

  // Signal the final maximum and sum
  always_ff @(posedge clk) begin
    if (rst) begin
      score_done <= 1'b0;
    end
    else begin
      score_done <= add_valid[1] && add_last[1];
    end
  end

endmodule
