// Bank tile

module bank_tile
  import attn_pkg::*;
(
  // Clock, reset and scan
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // Bank address
  input  logic         addr_valid,
  input  logic         addr_kv,
  input  logic [6:0]   addr_index,
  input  logic [2:0]   addr_word,

  // Slot control
  input  logic         slot_valid,
  input  logic         slot_pass,
  input  logic [2:0]   slot_source,
  input  logic [6:0]   slot_index,
  input  logic [2:0]   slot_word,
  input  logic         slot_token_valid,
  input  logic         slot_pass_last,

  // Bank data out
  output logic [127:0] bank_data,
  output logic [3:0]   bank_exp,

  // Crossbar data in
  input  logic         xin_valid,
  input  logic [127:0] xin_data,
  input  logic [3:0]   xin_exp,
  input  logic [2:0]   xin_source,
  input  logic [6:0]   xin_index,
  input  logic [2:0]   xin_word,
  input  logic         xin_token_valid,

  // Write bus
  input  logic         wr_valid,
  input  logic         wr_kv,
  input  logic [1:0]   wr_beat,
  input  logic [6:0]   wr_index,
  input  logic [255:0] wr_data,
  input  logic [3:0]   wr_exp,

  // Query bus
  input  logic         qry_valid,
  input  logic [2:0]   qry_word,
  input  logic [127:0] qry_data,
  input  logic [7:0]   qry_exp,

  // Step control
  input  logic         step_start,
  input  logic [31:0]  cfg_scale,
  input  logic         drain_start,
  input  logic         drain_advance,

  // Status and result
  output logic         pass_done,
  output logic         res_valid,
  output logic [63:0]  res_data
);

  lanes_check u_lanes_check ();

  // Reset register
  logic rst_n_q;
  logic rst;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign rst = ~rst_n_q;

  // Slot control register, stage 1
  logic       sc_valid;
  logic       sc_pass;
  logic [2:0] sc_source;
  logic [6:0] sc_index;
  logic [2:0] sc_word;
  logic       sc_token_valid;
  logic       sc_pass_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      sc_valid       <= 1'b0;
      sc_pass        <= 1'b0;
      sc_token_valid <= 1'b0;
      sc_pass_last   <= 1'b0;
    end
    else begin
      sc_valid       <= slot_valid;
      sc_pass        <= slot_pass;
      sc_token_valid <= slot_token_valid;
      sc_pass_last   <= slot_pass_last;
    end
  end

  always_ff @(posedge clk) begin
    sc_source <= slot_source;
    sc_index  <= slot_index;
    sc_word   <= slot_word;
  end

  // Step control register
  logic        step_start_q;
  logic [31:0] cfg_scale_q;
  logic        drain_start_q;
  logic        drain_advance_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_start_q    <= 1'b0;
      drain_start_q   <= 1'b0;
      drain_advance_q <= 1'b0;
    end
    else begin
      step_start_q    <= step_start;
      drain_start_q   <= drain_start;
      drain_advance_q <= drain_advance;
    end
  end

  always_ff @(posedge clk) begin
    cfg_scale_q <= cfg_scale;
  end

  // Bank port
  bank_port u_bank_port (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .addr_valid (addr_valid),
    .addr_kv    (addr_kv),
    .addr_index (addr_index),
    .addr_word  (addr_word),
    .wr_valid   (wr_valid),
    .wr_kv      (wr_kv),
    .wr_beat    (wr_beat),
    .wr_index   (wr_index),
    .wr_data    (wr_data),
    .wr_exp     (wr_exp),
    .bank_data  (bank_data),
    .bank_exp   (bank_exp)
  );

  // Query registers
  logic [WORDS-1:0][127:0] query_word;
  logic [WORDS-1:0][7:0]   query_exp;
  logic [7:0]              emax;

  query_regs u_query_regs (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .qry_valid  (qry_valid),
    .qry_word   (qry_word),
    .qry_data   (qry_data),
    .qry_exp    (qry_exp),
    .query_word (query_word),
    .query_exp  (query_exp),
    .emax       (emax)
  );

  // Lane operands
  logic         op_valid;
  logic         op_pass;
  logic [127:0] op_data;
  logic [3:0]   op_exp;
  logic [2:0]   op_source;
  logic [6:0]   op_index;
  logic [2:0]   op_word;
  logic         op_token_valid;
  logic         op_pass_last;
  logic         op_half;
  logic [127:0] op_query;

  tile_operand u_operand (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .xin_valid       (xin_valid),
    .xin_data        (xin_data),
    .xin_exp         (xin_exp),
    .xin_source      (xin_source),
    .xin_index       (xin_index),
    .xin_word        (xin_word),
    .xin_token_valid (xin_token_valid),
    .sc_pass         (sc_pass),
    .sc_pass_last    (sc_pass_last),
    .query_word      (query_word),
    .op_valid        (op_valid),
    .op_pass         (op_pass),
    .op_data         (op_data),
    .op_exp          (op_exp),
    .op_source       (op_source),
    .op_index        (op_index),
    .op_word         (op_word),
    .op_token_valid  (op_token_valid),
    .op_pass_last    (op_pass_last),
    .op_half         (op_half),
    .op_query        (op_query)
  );

  // Score lanes
  logic        sl_valid;
  logic [15:0] sl_score;
  logic        sl_token_valid;
  logic [2:0]  sl_source;
  logic [6:0]  sl_index;
  logic        sl_pass_last;

  score_lanes u_score_lanes (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .op_valid       (op_valid),
    .op_pass        (op_pass),
    .op_data        (op_data),
    .op_exp         (op_exp),
    .op_source      (op_source),
    .op_index       (op_index),
    .op_word        (op_word),
    .op_token_valid (op_token_valid),
    .op_pass_last   (op_pass_last),
    .op_half        (op_half),
    .op_query       (op_query),
    .query_exp      (query_exp),
    .emax           (emax),
    .sl_valid       (sl_valid),
    .sl_score       (sl_score),
    .sl_token_valid (sl_token_valid),
    .sl_source      (sl_source),
    .sl_index       (sl_index),
    .sl_pass_last   (sl_pass_last)
  );

  // Softmax, value lanes and result drain
  logic        compute_pass_done;
  logic        compute_res_valid;
  logic [63:0] compute_res_data;

  tile_compute u_compute (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .step_start     (step_start_q),
    .cfg_scale      (cfg_scale_q),
    .emax           (emax),
    .drain_start    (drain_start_q),
    .drain_advance  (drain_advance_q),
    .sc_valid       (sc_valid),
    .sc_pass        (sc_pass),
    .sc_source      (sc_source),
    .sc_index       (sc_index),
    .sc_word        (sc_word),
    .sc_token_valid (sc_token_valid),
    .sc_pass_last   (sc_pass_last),
    .sl_valid       (sl_valid),
    .sl_score       (sl_score),
    .sl_token_valid (sl_token_valid),
    .sl_source      (sl_source),
    .sl_index       (sl_index),
    .sl_pass_last   (sl_pass_last),
    .op_valid       (op_valid),
    .op_pass        (op_pass),
    .op_data        (op_data),
    .op_exp         (op_exp),
    .op_source      (op_source),
    .op_index       (op_index),
    .op_word        (op_word),
    .op_token_valid (op_token_valid),
    .op_pass_last   (op_pass_last),
    .op_half        (op_half),
    .pass_done      (compute_pass_done),
    .res_valid      (compute_res_valid),
    .res_data       (compute_res_data)
  );

  // Output registers
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_done <= 1'b0;
      res_valid <= 1'b0;
    end
    else begin
      pass_done <= compute_pass_done;
      res_valid <= compute_res_valid;
    end
  end

  always_ff @(posedge clk) begin
    res_data <= compute_res_data;
  end

  // Tie scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
