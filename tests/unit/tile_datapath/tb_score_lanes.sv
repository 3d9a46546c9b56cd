// Score lane testbench

`timescale 1ns / 1ps

module tb_score_lanes #(
  parameter int TILE = 0
);

  import attn_pkg::*;

  localparam int DEPTH      = 6;
  localparam int STIM_LINES = 32768;
  localparam int SCORES     = 4096;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.625 clk = ~clk;

  // Pins of the lane path
  logic         qry_valid;
  logic [2:0]   qry_word;
  logic [127:0] qry_data;
  logic [7:0]   qry_exp;
  logic         xin_valid;
  logic [127:0] xin_data;
  logic [3:0]   xin_exp;
  logic [2:0]   xin_source;
  logic [6:0]   xin_index;
  logic [2:0]   xin_word;
  logic         xin_token_valid;
  logic         sc_pass;
  logic         sc_pass_last;
  logic         slot_valid;
  logic         slot_pass;
  logic         slot_pass_last;

  logic [WORDS-1:0][127:0] query_word;
  logic [WORDS-1:0][7:0]   query_exp;
  logic [7:0]              emax;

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

  logic         sl_valid;
  logic [15:0]  sl_score;
  logic         sl_token_valid;
  logic [2:0]   sl_source;
  logic [6:0]   sl_index;
  logic         sl_pass_last;

  // Lane path alone, or the whole tile with the lane signals probed inside
  if (TILE == 0) begin : gen_lanes
    query_regs u_query_regs (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (1'b0),
      .qry_valid  (qry_valid),
      .qry_word   (qry_word),
      .qry_data   (qry_data),
      .qry_exp    (qry_exp),
      .query_word (query_word),
      .query_exp  (query_exp),
      .emax       (emax)
    );

    tile_operand u_operand (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (1'b0),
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

    score_lanes u_score_lanes (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (1'b0),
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
  end
  else begin : gen_tile
    logic [3:0]   scan_out;
    logic [127:0] bank_data;
    logic [3:0]   bank_exp;
    logic         pass_done;
    logic         res_valid;
    logic [63:0]  res_data;

    // Slot control enters at stage 0, one cycle before the lane path's copy
    bank_tile u_tile (
      .clk              (clk),
      .rst_n            (!rst),
      .scan_en          (1'b0),
      .scan_mode        (1'b0),
      .scan_in          (4'd0),
      .scan_out         (scan_out),
      .addr_valid       (1'b0),
      .addr_kv          (1'b0),
      .addr_index       (7'd0),
      .addr_word        (3'd0),
      .slot_valid       (slot_valid),
      .slot_pass        (slot_pass),
      .slot_source      (3'd0),
      .slot_index       (7'd0),
      .slot_word        (3'd0),
      .slot_token_valid (1'b0),
      .slot_pass_last   (slot_pass_last),
      .bank_data        (bank_data),
      .bank_exp         (bank_exp),
      .xin_valid        (xin_valid),
      .xin_data         (xin_data),
      .xin_exp          (xin_exp),
      .xin_source       (xin_source),
      .xin_index        (xin_index),
      .xin_word         (xin_word),
      .xin_token_valid  (xin_token_valid),
      .wr_valid         (1'b0),
      .wr_kv            (1'b0),
      .wr_beat          (2'd0),
      .wr_index         (7'd0),
      .wr_data          (256'd0),
      .wr_exp           (4'd0),
      .qry_valid        (qry_valid),
      .qry_word         (qry_word),
      .qry_data         (qry_data),
      .qry_exp          (qry_exp),
      .step_start       (1'b0),
      .cfg_scale        (32'(SCALE_RESET)),
      .drain_start      (1'b0),
      .drain_advance    (1'b0),
      .pass_done        (pass_done),
      .res_valid        (res_valid),
      .res_data         (res_data)
    );

    assign op_valid       = u_tile.op_valid;
    assign op_pass        = u_tile.op_pass;
    assign op_word        = u_tile.op_word;
    assign op_half        = u_tile.op_half;
    assign sl_valid       = u_tile.sl_valid;
    assign sl_score       = u_tile.sl_score;
    assign sl_token_valid = u_tile.sl_token_valid;
    assign sl_source      = u_tile.sl_source;
    assign sl_index       = u_tile.sl_index;
    assign sl_pass_last   = u_tile.sl_pass_last;
  end

  // Vectors: line 0 holds the count
  logic [295:0] stim   [0:STIM_LINES-1];
  logic [27:0]  expected_score [0:SCORES-1];
  string        stim_file;
  string        expect_file;
  int           stim_count;
  int           expect_count;

  int cycle = 0;
  int scores = 0;
  int errors = 0;
  int last_word_cycle = -1;
  int latency_errors = 0;

  // Read the count on the first line of a vector file
  function automatic int read_count(input string file_name);
    int handle;
    int count;
    handle = $fopen(file_name, "r");
    if (handle == 0) begin
      return 0;
    end
    if ($fscanf(handle, "%h", count) != 1) begin
      count = 0;
    end
    $fclose(handle);
    return count;
  endfunction

  // Drive one line of pins per cycle
  task automatic drive(input int line);
    logic [295:0] pins;
    logic [295:0] next_pins;
    pins            = (line >= 1 && line <= stim_count) ? stim[line] : '0;
    next_pins       = (line + 1 >= 1 && line + 1 <= stim_count) ? stim[line + 1] : '0;
    xin_data        = pins[127:0];
    qry_data        = pins[255:128];
    qry_exp         = pins[263:256];
    qry_word        = pins[266:264];
    qry_valid       = pins[267];
    xin_exp         = pins[271:268];
    xin_source      = pins[274:272];
    xin_index       = pins[281:275];
    xin_word        = pins[284:282];
    xin_token_valid = pins[285];
    xin_valid       = pins[286];
    sc_pass         = pins[287];
    sc_pass_last    = pins[288];
    slot_pass       = next_pins[287];
    slot_pass_last  = next_pins[288];
    slot_valid      = next_pins[289];
  endtask

  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  // Note the last score word of each slot at the lane operand register
  always @(negedge clk) begin
    if (!rst && op_valid && !op_pass && op_word == 3'd7 && (op_half || WORD_CYCLES == 1)) begin
      last_word_cycle <= cycle;
    end
  end

  // Check each score against the next expected one
  always @(negedge clk) begin
    if (!rst && sl_valid) begin
      scores <= scores + 1;
      if (cycle - last_word_cycle != DEPTH) begin
        latency_errors <= latency_errors + 1;
        $display("score_lanes: FAIL score %0d came %0d cycles after its last word", scores,
                 cycle - last_word_cycle);
      end
      if (scores >= expect_count) begin
        errors <= errors + 1;
        $display("score_lanes: FAIL unexpected score %h at cycle %0d", sl_score, cycle);
      end
      else if ({sl_pass_last, sl_index, sl_source, sl_token_valid, sl_score} !== expected_score[scores + 1]) begin
        errors <= errors + 1;
        $display("score_lanes: FAIL score %0d: score %h valid %b source %0d index %0d last %b, expected %h",
                 scores, sl_score, sl_token_valid, sl_source, sl_index, sl_pass_last, expected_score[scores + 1]);
      end
    end
  end

  initial begin
    if (!$value$plusargs("stim=%s", stim_file) || !$value$plusargs("expect=%s", expect_file)) begin
      $display("score_lanes: FAIL, give +stim=FILE and +expect=FILE");
      $fatal(1);
    end
    stim_count   = read_count(stim_file);
    expect_count = read_count(expect_file);
    if (stim_count <= 0 || stim_count >= STIM_LINES || expect_count <= 0 || expect_count >= SCORES) begin
      $display("score_lanes: FAIL, bad vector counts %0d and %0d", stim_count, expect_count);
      $fatal(1);
    end
    $readmemh(stim_file, stim, 0, stim_count);
    $readmemh(expect_file, expected_score, 0, expect_count);
    $display("score_lanes: %0s, LANES=%0d, %0d cycles of stimulus, %0d scores expected",
             TILE ? "whole tile" : "lane path", LANES, stim_count, expect_count);

    // Reset
    drive(0);
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // Play the stimulus and let the pipeline drain
    for (int line = 1; line <= stim_count + 16; line++) begin
      @(negedge clk);
      drive(line);
      if (line % 2000 == 0) begin
        $display("score_lanes: cycle %0d, %0d scores checked", line, scores);
      end
    end
    @(negedge clk);

    // Report
    if (scores != expect_count) begin
      $display("score_lanes: FAIL, %0d scores seen, %0d expected", scores, expect_count);
      $fatal(1);
    end
    if (errors != 0 || latency_errors != 0) begin
      $display("score_lanes: FAIL, %0d wrong scores, %0d with wrong latency", errors, latency_errors);
      $fatal(1);
    end
    $display("score_lanes: PASS, %0d scores match the model, each %0d cycles after its last word",
             scores, DEPTH);
    $finish;
  end

endmodule
