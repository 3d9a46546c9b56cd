// Tile softmax, value lanes and result drain

module tile_compute
  import attn_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         step_start,
  input  logic [31:0]  cfg_scale,
  input  logic [7:0]   emax,
  input  logic         drain_start,
  input  logic         drain_advance,
  input  logic         sc_valid,
  input  logic         sc_pass,
  input  logic [2:0]   sc_source,
  input  logic [6:0]   sc_index,
  input  logic [2:0]   sc_word,
  input  logic         sc_token_valid,
  input  logic         sc_pass_last,
  input  logic         sl_valid,
  input  logic [15:0]  sl_score,
  input  logic         sl_token_valid,
  input  logic [2:0]   sl_source,
  input  logic [6:0]   sl_index,
  input  logic         sl_pass_last,
  input  logic         op_valid,
  input  logic         op_pass,
  input  logic [127:0] op_data,
  input  logic [3:0]   op_exp,
  input  logic [2:0]   op_source,
  input  logic [6:0]   op_index,
  input  logic [2:0]   op_word,
  input  logic         op_token_valid,
  input  logic         op_pass_last,
  input  logic         op_half,
  output logic         pass_done,
  output logic         res_valid,
  output logic [63:0]  res_data
);

  localparam int GROUP_BITS = $clog2(128 / LANES);

  // Score buffer and weight codes
  logic        logit_valid;
  logic        logit_pass;
  logic        logit_token_valid;
  logic        logit_last;
  logic [15:0] logit_score;
  logic        quantized_valid;
  logic        quantized_token_valid;
  logic [20:0] quantized;
  logic [20:0] max_quantized;
  logic [7:0]  weight_mantissa;
  logic [3:0]  weight_shift;

  score_store u_score_store (
    .clk                   (clk),
    .rst                   (rst),
    .sl_valid              (sl_valid),
    .sl_score              (sl_score),
    .sl_token_valid        (sl_token_valid),
    .sl_source             (sl_source),
    .sl_index              (sl_index),
    .sl_pass_last          (sl_pass_last),
    .sc_valid              (sc_valid),
    .sc_pass               (sc_pass),
    .sc_source             (sc_source),
    .sc_index              (sc_index),
    .sc_word               (sc_word),
    .sc_token_valid        (sc_token_valid),
    .logit_valid           (logit_valid),
    .logit_pass            (logit_pass),
    .logit_token_valid     (logit_token_valid),
    .logit_last            (logit_last),
    .logit_score           (logit_score),
    .quantized_valid       (quantized_valid),
    .quantized_token_valid (quantized_token_valid),
    .quantized             (quantized),
    .max_quantized         (max_quantized),
    .weight_mantissa       (weight_mantissa),
    .weight_shift          (weight_shift)
  );

  // Online softmax
  logic [31:0] sum;
  logic        score_done;

  softmax_unit u_softmax (
    .clk                   (clk),
    .rst                   (rst),
    .step_start            (step_start),
    .cfg_scale             (cfg_scale),
    .emax                  (emax),
    .logit_valid           (logit_valid),
    .logit_pass            (logit_pass),
    .logit_token_valid     (logit_token_valid),
    .logit_last            (logit_last),
    .logit_score           (logit_score),
    .quantized_valid       (quantized_valid),
    .quantized_token_valid (quantized_token_valid),
    .quantized             (quantized),
    .max_quantized         (max_quantized),
    .sum                   (sum),
    .score_done            (score_done)
  );

  // Reciprocal of the final sum
  logic [16:0] quotient;
  logic [7:0]  sum_exponent;

  reciprocal u_reciprocal (
    .clk          (clk),
    .rst          (rst),
    .start        (score_done),
    .sum          (sum),
    .quotient     (quotient),
    .sum_exponent (sum_exponent)
  );

  // Value lanes
  logic                      read_enable;
  logic [GROUP_BITS-1:0]     read_group;
  logic [LANES*ACC_BITS-1:0] read_data;
  logic                      value_done;

  value_lanes u_value_lanes (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .op_valid        (op_valid),
    .op_pass         (op_pass),
    .op_data         (op_data),
    .op_exp          (op_exp),
    .op_word         (op_word),
    .op_half         (op_half),
    .op_pass_last    (op_pass_last),
    .weight_mantissa (weight_mantissa),
    .weight_shift    (weight_shift),
    .read_enable     (read_enable),
    .read_group      (read_group),
    .read_data       (read_data),
    .value_done      (value_done)
  );

  // Result drain. It copies the reciprocal when the value pass ends, because the
  // divider can still run when the value pass starts and the next step's divider
  // can finish while this result drains.
  result_drain u_result_drain (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .drain_start   (drain_start),
    .drain_advance (drain_advance),
    .latch         (value_done),
    .quotient      (quotient),
    .sum_exponent  (sum_exponent),
    .read_enable   (read_enable),
    .read_group    (read_group),
    .read_data     (read_data),
    .res_valid     (res_valid),
    .res_data      (res_data)
  );

  // Report the end of either pass
  assign pass_done = score_done || value_done;

endmodule
