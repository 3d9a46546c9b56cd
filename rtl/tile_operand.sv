// Crossbar input and lane operand registers

module tile_operand
  import attn_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // Crossbar data, stage 6
  input  logic                    xin_valid,
  input  logic [127:0]            xin_data,
  input  logic [3:0]              xin_exp,
  input  logic [2:0]              xin_source,
  input  logic [6:0]              xin_index,
  input  logic [2:0]              xin_word,
  input  logic                    xin_token_valid,

  // Slot control, stage 1
  input  logic                    sc_pass,
  input  logic                    sc_pass_last,

  // Head query
  input  logic [WORDS-1:0][127:0] query_word,

  // Lane operands, stage 8
  output logic                    op_valid,
  output logic                    op_pass,
  output logic [127:0]            op_data,
  output logic [3:0]              op_exp,
  output logic [2:0]              op_source,
  output logic [6:0]              op_index,
  output logic [2:0]              op_word,
  output logic                    op_token_valid,
  output logic                    op_pass_last,
  output logic                    op_half,
  output logic [127:0]            op_query
);

  localparam int DELAY = 6;

  // Crossbar input register, stage 7
  logic         cross_valid;
  logic [127:0] cross_data;
  logic [3:0]   cross_exp;
  logic [2:0]   cross_source;
  logic [6:0]   cross_index;
  logic [2:0]   cross_word;
  logic         cross_token_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      cross_valid       <= 1'b0;
      cross_token_valid <= 1'b0;
    end
    else begin
      cross_valid       <= xin_valid;
      cross_token_valid <= xin_token_valid;
    end
  end

  always_ff @(posedge clk) begin
    cross_data   <= xin_data;
    cross_exp    <= xin_exp;
    cross_source <= xin_source;
    cross_index  <= xin_index;
    cross_word   <= xin_word;
  end

  // Pass delay, stages 2 to 7
  // The crossbar carries no pass flags, so they follow the data from the
  // slot control.
  logic [DELAY-1:0] pass_delay;
  logic [DELAY-1:0] pass_last_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_delay      <= '0;
      pass_last_delay <= '0;
    end
    else begin
      pass_delay      <= {pass_delay[DELAY-2:0], sc_pass};
      pass_last_delay <= {pass_last_delay[DELAY-2:0], sc_pass_last};
    end
  end

  // Word hold at 8 lanes
  // Hold a word for its second half whether the crossbar sends it once or
  // twice, so the halves stay paired with the word period.
  logic hold;
  logic load;

  assign hold = (WORD_CYCLES == 2) && op_valid && !op_half;
  assign load = cross_valid && !hold;

  // Lane operand register, stage 8
  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
      op_half  <= 1'b0;
    end
    else begin
      op_valid <= load | hold;
      op_half  <= hold;
    end
  end

  logic operand_clk;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (load | rst),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (rst) begin
      op_pass        <= 1'b0;
      op_token_valid <= 1'b0;
      op_pass_last   <= 1'b0;
    end
    else begin
      op_pass        <= pass_delay[DELAY-1];
      op_token_valid <= cross_token_valid;
      op_pass_last   <= pass_last_delay[DELAY-1];
    end
  end

  always_ff @(posedge operand_clk) begin
    op_data   <= cross_data;
    op_exp    <= cross_exp;
    op_source <= cross_source;
    op_index  <= cross_index;
    op_word   <= cross_word;
  end

  // Query word of the score pass
  logic query_clk;

  clock_gate u_query_gate (
    .clk         (clk),
    .enable      ((load && !pass_delay[DELAY-1]) | rst),
    .test_enable (scan_en),
    .gated_clk   (query_clk)
  );

  always_ff @(posedge query_clk) begin
    op_query <= query_word[cross_word];
  end

endmodule
