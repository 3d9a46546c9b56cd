// Score lanes

module score_lanes
  import attn_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Lane operands, stage 8
  input  logic                  op_valid,
  input  logic                  op_pass,
  input  logic [127:0]          op_data,
  input  logic [3:0]            op_exp,
  input  logic [2:0]            op_source,
  input  logic [6:0]            op_index,
  input  logic [2:0]            op_word,
  input  logic                  op_token_valid,
  input  logic                  op_pass_last,
  input  logic                  op_half,
  input  logic [127:0]          op_query,

  // Head exponents
  input  logic [WORDS-1:0][7:0] query_exp,
  input  logic [7:0]            emax,

  // Score stream
  output logic                  sl_valid,
  output logic [15:0]           sl_score,
  output logic                  sl_token_valid,
  output logic [2:0]            sl_source,
  output logic [6:0]            sl_index,
  output logic                  sl_pass_last
);

  localparam int GROUPS      = LANES / 4;
  localparam int GROUP_BITS  = 18;
  localparam int WORD_SUM_BITS   = 20;
  localparam int SUM_BITS    = 23;
  localparam int SHIFT_BITS  = SUM_BITS + 15;

  // Word position
  logic word_valid;
  logic word_first;
  logic word_last;

  assign word_valid = op_valid && !op_pass;
  assign word_first = (op_word == 3'd0);
  assign word_last  = (op_word == 3'd7) && (op_half || WORD_CYCLES == 1);

  // Lane elements of this cycle
  logic [8*LANES-1:0] key_elements;
  logic [8*LANES-1:0] query_elements;

  if (WORD_CYCLES == 2) begin : gen_half
    assign key_elements   = op_half ? op_data[127:64] : op_data[63:0];
    assign query_elements = op_half ? op_query[127:64] : op_query[63:0];
  end
  else begin : gen_full
    assign key_elements   = op_data;
    assign query_elements = op_query;
  end

  // Alignment shift of this word
  logic [7:0] exponent_gap;
  logic [4:0] align_shift;

  assign exponent_gap = emax - query_exp[op_word];
  assign align_shift  = (exponent_gap > 8'd31) ? 5'd31 : exponent_gap[4:0];

  // Products, first cycle
  logic                     product_valid;
  logic                     product_clk;
  logic signed [15:0]       product [LANES];
  logic [4:0]               product_shift;
  logic                     product_first;
  logic                     product_last;
  logic                     product_half;
  logic [3:0]               product_exp;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end
    else begin
      product_valid <= word_valid;
    end
  end

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (word_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic signed [7:0] key_code;
    logic signed [7:0] query_code;

    assign key_code   = key_elements[8*lane +: 8];
    assign query_code = query_elements[8*lane +: 8];

    always_ff @(posedge product_clk) begin
      product[lane] <= key_code * query_code;
    end
  end

  always_ff @(posedge product_clk) begin
    product_shift <= align_shift;
    product_first <= word_first;
    product_last  <= word_last;
    product_half  <= op_half;
    product_exp   <= op_exp;
  end

  // Group sums of four lanes, second cycle
  logic                         group_valid;
  logic                         group_clk;
  logic signed [GROUP_BITS-1:0] group_sum [GROUPS];
  logic [4:0]                   group_shift;
  logic                         group_first;
  logic                         group_last;
  logic                         group_half;
  logic [3:0]                   group_exp;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
    end
    else begin
      group_valid <= product_valid;
    end
  end

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (product_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    always_ff @(posedge group_clk) begin
      group_sum[group] <= GROUP_BITS'(product[4*group])
                        + GROUP_BITS'(product[4*group+1])
                        + GROUP_BITS'(product[4*group+2])
                        + GROUP_BITS'(product[4*group+3]);
    end
  end

  always_ff @(posedge group_clk) begin
    group_shift <= product_shift;
    group_first <= product_first;
    group_last  <= product_last;
    group_half  <= product_half;
    group_exp   <= product_exp;
  end

  // Word sum, third cycle
  logic                        word_sum_valid;
  logic                        word_sum_clk;
  logic signed [WORD_SUM_BITS-1:0] word_sum;
  logic signed [WORD_SUM_BITS-1:0] group_total;
  logic [4:0]                  word_shift;
  logic                        word_sum_first;
  logic                        word_sum_last;
  logic [3:0]                  word_exp;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_sum_valid <= 1'b0;
    end
    else begin
      word_sum_valid <= group_valid && (group_half || WORD_CYCLES == 1);
    end
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (group_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (word_sum_clk)
  );

  // Add the group sums, and at 8 lanes the first half of the word
  if (WORD_CYCLES == 2) begin : gen_word_halves
    assign group_total = WORD_SUM_BITS'(group_sum[0])
                       + WORD_SUM_BITS'(group_sum[1])
                       + (group_half ? word_sum : WORD_SUM_BITS'(0));
  end
  else begin : gen_word_full
    assign group_total = WORD_SUM_BITS'(group_sum[0])
                       + WORD_SUM_BITS'(group_sum[1])
                       + WORD_SUM_BITS'(group_sum[2])
                       + WORD_SUM_BITS'(group_sum[3]);
  end

  always_ff @(posedge word_sum_clk) begin
    word_sum       <= group_total;
    word_shift     <= group_shift;
    word_sum_first <= group_first;
    word_sum_last  <= group_last;
    word_exp       <= group_exp;
  end

  // Word alignment, fourth cycle
  logic                        aligned_valid;
  logic                        aligned_clk;
  logic signed [WORD_SUM_BITS-1:0] aligned;
  logic                        aligned_first;
  logic                        aligned_last;
  logic [7:0]                  round_bias;

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned_valid <= 1'b0;
    end
    else begin
      aligned_valid <= word_sum_valid;
    end
  end

  clock_gate u_aligned_gate (
    .clk         (clk),
    .enable      (word_sum_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (aligned_clk)
  );

  // Align the word to the head exponent
  always_ff @(posedge aligned_clk) begin
    aligned       <= word_sum >>> word_shift;
    aligned_first <= word_sum_first;
    aligned_last  <= word_sum_last;
  end

  // Prepare the rounding half of the final shift right by 8 - e_k
  // The token sum starts at 2**(7 - e_k) for e_k below 8, so the last stage
  // only shifts and saturates.
  always_ff @(posedge aligned_clk) begin
    round_bias <= word_exp[3] ? 8'd0 : 8'(8'd128 >> word_exp[2:0]);
  end

  // Token sum, fifth cycle
  logic                       sum_done;
  logic                       sum_clk;
  logic signed [SUM_BITS-1:0] token_sum;
  logic signed [SUM_BITS-1:0] sum_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_done <= 1'b0;
    end
    else begin
      sum_done <= aligned_valid && aligned_last;
    end
  end

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (aligned_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  assign sum_base = aligned_first ? SUM_BITS'($signed({1'b0, round_bias})) : token_sum;

  always_ff @(posedge sum_clk) begin
    token_sum <= sum_base + SUM_BITS'(aligned);
  end

  // Slot fields
  // Capture them once at the slot's last word, since a slot lasts longer
  // than the lane pipeline.
  logic       slot_clk;
  logic [3:0] slot_exp;

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      ((word_valid && word_last) | rst),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (rst) begin
      sl_token_valid <= 1'b0;
      sl_pass_last   <= 1'b0;
    end
    else begin
      sl_token_valid <= op_token_valid;
      sl_pass_last   <= op_pass_last;
    end
  end

  always_ff @(posedge slot_clk) begin
    sl_source <= op_source;
    sl_index  <= op_index;
    slot_exp  <= op_exp;
  end

  // Requantization, sixth cycle
  logic signed [SHIFT_BITS-1:0] scaled_sum;
  logic signed [29:0]           rounded;
  logic                         overflow;
  logic                         score_clk;

  assign scaled_sum = SHIFT_BITS'(token_sum) <<< slot_exp;
  assign rounded    = scaled_sum[SHIFT_BITS-1:8];
  assign overflow   = (rounded[29:15] != {15{rounded[29]}});

  always_ff @(posedge clk) begin
    if (rst) begin
      sl_valid <= 1'b0;
    end
    else begin
      sl_valid <= sum_done;
    end
  end

  clock_gate u_score_gate (
    .clk         (clk),
    .enable      (sum_done | rst),
    .test_enable (scan_en),
    .gated_clk   (score_clk)
  );

  // Saturate to 16 bits
  always_ff @(posedge score_clk) begin
    if (overflow) begin
      sl_score <= rounded[29] ? 16'h8000 : 16'h7FFF;
    end
    else begin
      sl_score <= rounded[15:0];
    end
  end

endmodule
