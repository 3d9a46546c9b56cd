// Value lanes and accumulators

module value_lanes
  import attn_pkg::*;
#(
  localparam int GROUPS     = 128 / LANES,
  localparam int GROUP_BITS = $clog2(GROUPS)
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      op_valid,
  input  logic                      op_pass,
  input  logic [127:0]              op_data,
  input  logic [3:0]                op_exp,
  input  logic [2:0]                op_word,
  input  logic                      op_half,
  input  logic                      op_pass_last,
  input  logic [7:0]                weight_mantissa,
  input  logic [3:0]                weight_shift,
  input  logic                      read_enable,
  input  logic [GROUP_BITS-1:0]     read_group,
  output logic [LANES*ACC_BITS-1:0] read_data,
  output logic                      value_done
);

  // Operand word
  logic                  take;
  logic                  half;
  logic [GROUP_BITS-1:0] group;
  logic                  last;
  logic [7:0]            lane_value [LANES];

  assign take  = op_valid && op_pass;
  assign half  = (WORD_CYCLES == 2) && op_half;
  assign group = GROUP_BITS'(op_word * WORD_CYCLES) + GROUP_BITS'(half);
  assign last  = op_pass_last && ((WORD_CYCLES == 1) || op_half);

  // Take the elements of this word period
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_value[lane] = op_data[8 * (LANES * half + lane) +: 8];
    end
  end

  // Combine the V exponent and the weight shift into one right shift of p << 15
  logic [4:0]  align;
  logic [14:0] bias;

  assign align = 5'd15 + {1'b0, weight_shift} - {1'b0, op_exp};
  assign bias  = (align > 5'd15) ? (15'd1 << (align - 5'd16)) : 15'd0;

  // Stage controls
  logic                  valid_1;
  logic                  valid_2;
  logic                  valid_3;
  logic                  last_1;
  logic                  last_2;
  logic                  last_3;
  logic [GROUP_BITS-1:0] group_1;
  logic [GROUP_BITS-1:0] group_2;
  logic [GROUP_BITS-1:0] group_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      last_1  <= 1'b0;
      last_2  <= 1'b0;
      last_3  <= 1'b0;
    end
    else begin
      valid_1 <= take;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      last_1  <= take && last;
      last_2  <= last_1;
      last_3  <= last_2;
    end
  end

  always_ff @(posedge clk) begin
    group_1 <= group;
    group_2 <= group_1;
    group_3 <= group_2;
  end

  // Stage clocks
  logic product_clk;
  logic biased_clk;
  logic term_clk;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (take || rst),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  clock_gate u_biased_gate (
    .clk         (clk),
    .enable      (valid_1 || rst),
    .test_enable (scan_en),
    .gated_clk   (biased_clk)
  );

  clock_gate u_term_gate (
    .clk         (clk),
    .enable      (valid_2 || read_enable || rst),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  // Stage 1: mantissa halves times V
  logic signed [12:0] product_low [LANES];
  logic signed [12:0] product_high [LANES];
  logic [4:0]         align_1;
  logic [14:0]        bias_1;

  // Multiply the unsigned mantissa nibbles by the signed elements
  always_ff @(posedge product_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      product_low[lane]  <= $signed({1'b0, weight_mantissa[3:0]}) * $signed(lane_value[lane]);
      product_high[lane] <= $signed({1'b0, weight_mantissa[7:4]}) * $signed(lane_value[lane]);
    end
    align_1 <= align;
    bias_1  <= bias;
  end

  // Stage 2: product plus the rounding half of the right shift
  logic signed [16:0] biased [LANES];
  logic [4:0]         align_2;

  always_ff @(posedge biased_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      biased[lane] <= {product_high[lane], 4'd0} + 17'(product_low[lane]) + {2'd0, bias_1};
    end
    align_2 <= align_1;
  end

  // Fresh groups. The first word of a pass writes its group instead of adding,
  // so the accumulators start at zero without a clear cycle.
  logic [GROUPS-1:0] fresh;

  always_ff @(posedge clk) begin
    if (rst || (valid_3 && last_3)) begin
      fresh <= '1;
    end
    else if (valid_2) begin
      fresh[group_2] <= 1'b0;
    end
  end

  // Stage 3: shifted term and the accumulators of its group
  logic [LANES*ACC_BITS-1:0] group_data [GROUPS];
  logic [GROUP_BITS-1:0]     read_select;
  logic                      read_fresh;
  logic signed [30:0]        term [LANES];
  logic signed [31:0]        shifted [LANES];

  assign read_select = valid_2 ? group_2 : read_group;
  assign read_fresh  = valid_2 && fresh[group_2];

  // Shift p << 15 right by the combined amount
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      shifted[lane] = $signed({biased[lane], 15'd0}) >>> align_2;
    end
  end

  // Read the group, or zero for its first word of the pass; the drain reads here too
  always_ff @(posedge term_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      term[lane] <= shifted[lane][30:0];
    end
    read_data <= read_fresh ? '0 : group_data[read_select];
  end

  // Stage 4: add into the accumulators of the group
  logic [ACC_BITS-1:0] new_value [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      new_value[lane] = read_data[lane * ACC_BITS +: ACC_BITS] + ACC_BITS'(term[lane]);
    end
  end

  for (genvar index = 0; index < GROUPS; index++) begin : gen_group
    logic                accumulator_clk;
    logic [ACC_BITS-1:0] accumulator [LANES];

    clock_gate u_accumulator_gate (
      .clk         (clk),
      .enable      ((valid_3 && (group_3 == GROUP_BITS'(index))) || rst),
      .test_enable (scan_en),
      .gated_clk   (accumulator_clk)
    );

    // Write the group through its own clock gate
    always_ff @(posedge accumulator_clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        accumulator[lane] <= new_value[lane];
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
      assign group_data[index][lane * ACC_BITS +: ACC_BITS] = accumulator[lane];
    end
  end

  // Signal the final accumulators
  always_ff @(posedge clk) begin
    if (rst) begin
      value_done <= 1'b0;
    end
    else begin
      value_done <= valid_3 && last_3;
    end
  end

endmodule
