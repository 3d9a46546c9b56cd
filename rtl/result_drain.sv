// Result drain and BF16 output

module result_drain
  import attn_pkg::*;
#(
  localparam int GROUPS     = 128 / LANES,
  localparam int GROUP_BITS = $clog2(GROUPS),
  localparam int QUAD_BITS  = $clog2(LANES / 4)
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      drain_start,
  input  logic                      drain_advance,
  input  logic                      latch,
  input  logic [16:0]               quotient,
  input  logic [7:0]                sum_exponent,
  output logic                      read_enable,
  output logic [GROUP_BITS-1:0]     read_group,
  input  logic [LANES*ACC_BITS-1:0] read_data,
  output logic                      res_valid,
  output logic [63:0]               res_data
);

  // Reciprocal of this drain, kept apart from the next step's divider
  logic [16:0] drain_quotient;
  logic [7:0]  drain_exponent;

  // Copy it when the value pass ends
  always_ff @(posedge clk) begin
    if (latch) begin
      drain_quotient <= quotient;
      drain_exponent <= sum_exponent;
    end
  end

  // Beat counter
  logic [4:0] beat;
  logic [4:0] current_beat;

  // Restart at beat 0: an advance together with the start releases beat 0
  assign current_beat = drain_start ? 5'd0 : beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= 5'd0;
    end
    else if (drain_advance) begin
      beat <= current_beat + 5'd1;
    end
    else if (drain_start) begin
      beat <= 5'd0;
    end
  end

  // Read four accumulators a beat through the lanes' read register
  logic [6:0] first_element;

  assign first_element = {current_beat, 2'd0};
  assign read_enable   = drain_advance;
  assign read_group    = GROUP_BITS'(first_element / 7'(LANES));

  // Stage controls
  logic [5:0]           valid;
  logic [QUAD_BITS-1:0] quad_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 6'd0;
    end
    else begin
      valid <= {valid[4:0], drain_advance};
    end
  end

  always_ff @(posedge clk) begin
    quad_1 <= QUAD_BITS'((first_element % 7'(LANES)) / 7'd4);
  end

  assign res_valid = valid[5];

  // Clock the element pipeline only while a beat is on its way
  logic pipeline_clk;

  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      ((|valid[4:0]) || rst),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  for (genvar element = 0; element < 4; element++) begin : gen_element

    // Stage 1: magnitude
    logic [ACC_BITS-1:0] accumulator;
    logic [ACC_BITS-1:0] magnitude_2;
    logic                sign_2;
    logic                zero_2;

    assign accumulator = read_data[(4 * quad_1 + element) * ACC_BITS +: ACC_BITS];

    // Give +0 for a zero accumulator or a zero sum
    always_ff @(posedge pipeline_clk) begin
      magnitude_2 <= accumulator[ACC_BITS-1] ? -accumulator : accumulator;
      sign_2      <= accumulator[ACC_BITS-1];
      zero_2      <= (accumulator == '0) || (drain_exponent == 8'd0);
    end

    // Stage 2: leading one and a16
    logic [5:0]          leading_one;
    logic [ACC_BITS-1:0] normalized;
    logic [15:0]         significand_3;
    logic [5:0]          leading_one_3;
    logic                sign_3;
    logic                zero_3;

    // Find the leading one
    always_comb begin
      leading_one = 6'd0;
      for (int bit_index = 0; bit_index < ACC_BITS; bit_index++) begin
        if (magnitude_2[bit_index]) begin
          leading_one = 6'(bit_index);
        end
      end
    end

    // Truncate to 16 bits below the leading one
    assign normalized = magnitude_2 << (6'(ACC_BITS - 1) - leading_one);

    always_ff @(posedge pipeline_clk) begin
      significand_3 <= normalized[ACC_BITS-1 -: 16];
      leading_one_3 <= leading_one;
      sign_3        <= sign_2;
      zero_3        <= zero_2;
    end

    // Stage 3: partial products of a16 * r17
    logic [24:0]       product_low;
    logic [22:0]       product_high;
    logic signed [9:0] exponent_4;
    logic              sign_4;
    logic              zero_4;

    // Base the BF16 exponent on a product with its leading one at bit 30
    always_ff @(posedge pipeline_clk) begin
      product_low  <= significand_3 * drain_quotient[8:0];
      product_high <= significand_3 * drain_quotient[16:9];
      exponent_4   <= $signed({4'd0, leading_one_3}) + 10'sd245 - $signed({2'd0, drain_exponent});
      sign_4       <= sign_3;
      zero_4       <= zero_3;
    end

    // Stage 4: full product
    logic [31:0]       product_5;
    logic signed [9:0] exponent_5;
    logic              sign_5;
    logic              zero_5;

    // Add the partial products; the product stays below 2**32
    always_ff @(posedge pipeline_clk) begin
      product_5  <= {7'd0, product_low} + {product_high, 9'd0};
      exponent_5 <= exponent_4;
      sign_5     <= sign_4;
      zero_5     <= zero_4;
    end

    // Stage 5: round to eight significant bits
    logic              top;
    logic [7:0]        mantissa;
    logic              guard;
    logic              sticky;
    logic              round_up;
    logic [8:0]        rounded;
    logic signed [9:0] exponent;

    assign top      = product_5[31];
    assign mantissa = top ? product_5[31:24] : product_5[30:23];
    assign guard    = top ? product_5[23] : product_5[22];
    assign sticky   = top ? |product_5[22:0] : |product_5[21:0];
    assign round_up = guard && (sticky || mantissa[0]);
    assign rounded  = {1'b0, mantissa} + {8'd0, round_up};
    assign exponent = exponent_5 + $signed({9'd0, top}) + $signed({9'd0, rounded[8]});

    // Give a signed zero below the smallest normal number and saturate above the largest
    always_ff @(posedge pipeline_clk) begin
      if (zero_5) begin
        res_data[16 * element +: 16] <= 16'h0000;
      end
      else if (exponent >= 10'sd255) begin
        res_data[16 * element +: 16] <= {sign_5, 15'h7F7F};
      end
      else if (exponent <= 10'sd0) begin
        res_data[16 * element +: 16] <= {sign_5, 15'h0000};
      end
      else begin
        res_data[16 * element +: 16] <= {sign_5, exponent[7:0], rounded[6:0]};
      end
    end
  end

endmodule
