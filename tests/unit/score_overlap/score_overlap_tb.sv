// Score store overlap test

`timescale 1ns / 1ps

module score_overlap_tb;

  localparam real PERIOD_NS      = 1.25;
  localparam int  RESET_CYCLES   = 10;
  localparam int  IDLE_CYCLES    = 2;
  localparam int  TRAFFIC_ROUNDS = 20;
  localparam int  FAULT_CYCLES   = 3;

  // Clock and the tile's registered reset
  logic clk   = 1'b0;
  logic rst_n = 1'b0;
  logic rst_n_q;
  logic rst;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign rst = ~rst_n_q;

  // Score lanes and slot control
  logic        sl_valid  = 1'b1;
  logic [2:0]  sl_source = 3'd0;
  logic [6:0]  sl_index  = 7'd0;
  logic        sc_valid  = 1'b1;
  logic        sc_pass   = 1'b1;
  logic [2:0]  sc_source = 3'd0;
  logic [6:0]  sc_index  = 7'd0;
  logic [2:0]  sc_word   = 3'd0;
  logic        logit_valid;
  logic        logit_pass;
  logic        logit_token_valid;
  logic        logit_last;
  logic [15:0] logit_score;
  logic [7:0]  weight_mantissa;
  logic [3:0]  weight_shift;

  score_store dut (
    .clk                   (clk),
    .rst                   (rst),
    .sl_valid              (sl_valid),
    .sl_score              ({9'd0, sl_index}),
    .sl_token_valid        (1'b1),
    .sl_source             (sl_source),
    .sl_index              (sl_index),
    .sl_pass_last          (1'b0),
    .sc_valid              (sc_valid),
    .sc_pass               (sc_pass),
    .sc_source             (sc_source),
    .sc_index              (sc_index),
    .sc_word               (sc_word),
    .sc_token_valid        (1'b1),
    .logit_valid           (logit_valid),
    .logit_pass            (logit_pass),
    .logit_token_valid     (logit_token_valid),
    .logit_last            (logit_last),
    .logit_score           (logit_score),
    .quantized_valid       (1'b0),
    .quantized_token_valid (1'b0),
    .quantized             (21'd0),
    .max_quantized         (21'd0),
    .weight_mantissa       (weight_mantissa),
    .weight_shift          (weight_shift)
  );

  // Drive the inputs just after an edge
  task automatic next_cycle();
    @(posedge clk);
    #0.1;
  endtask

  // Issue one score from the lanes
  task automatic score(input logic [2:0] source, input logic [6:0] index);
    sl_valid  = 1'b1;
    sl_source = source;
    sl_index  = index;
    next_cycle();
    sl_valid = 1'b0;
  endtask

  // Issue one word of a slot
  task automatic slot(input logic pass, input logic [2:0] word, input logic [2:0] source, input logic [6:0] index);
    sc_valid  = 1'b1;
    sc_pass   = pass;
    sc_word   = word;
    sc_source = source;
    sc_index  = index;
    next_cycle();
    sc_valid = 1'b0;
  endtask

  // Run the closest legal neighbours of the two passes
  // A score may follow a lookup slot after one idle cycle, because the lookup
  // tag reaches the logit pipeline one cycle late. Other slot words and
  // score-pass slots never take that pipeline, so a score may follow them at once.
  task automatic traffic_round(input int round);
    logic [2:0] source;
    logic [6:0] index;
    source = (round % 5 == 4) ? 3'd4 : 3'(round % 4);
    index  = 7'(round);

    slot(1'b1, 3'd0, source, index);
    next_cycle();
    score(source, index);

    score(source, index);
    slot(1'b1, 3'd0, source, index);
    next_cycle();

    slot(1'b1, 3'(1 + round % 7), source, index);
    score(source, index);

    slot(1'b0, 3'd0, source, index);
    score(source, index);
    next_cycle();
  endtask

  // Put a score beside the lookup tag of the previous cycle, and stop if it passes unflagged
  task automatic overlap_passes();
    slot(1'b1, 3'd0, 3'd1, 7'd5);
    $display("score_overlap: %0.3f ns: score driven beside the lookup tag, sampled at the next edge", $realtime);
    score(3'd1, 7'd6);
    repeat (FAULT_CYCLES) next_cycle();
    $fatal(1, "score_overlap: overlap not flagged");
  endtask

  initial begin : main
    string name;
    if (!$value$plusargs("case=%s", name)) begin
      name = "clean";
    end
    if (name != "clean" && name != "first" && name != "late") begin
      $fatal(1, "score_overlap: unknown case %s", name);
    end
    $display("score_overlap: case %s, power-up rst %b, lookup_1 %b", name, rst, dut.lookup_1);

    // Hold rst_n low from power-up with both passes active
    repeat (RESET_CYCLES) next_cycle();
    sl_valid = 1'b0;
    sc_valid = 1'b0;
    repeat (IDLE_CYCLES) next_cycle();
    rst_n = 1'b1;
    $display("score_overlap: %0.3f ns: rst_n released", $realtime);
    next_cycle();

    // Overlap in the first cycle that the registered reset lets through
    if (name == "first") begin
      overlap_passes();
    end

    // Interleave the passes as closely as the logit pipeline allows
    for (int round = 0; round < TRAFFIC_ROUNDS; round++) begin
      traffic_round(round);
    end
    $display("score_overlap: %0.3f ns: %0d traffic rounds done", $realtime, TRAFFIC_ROUNDS);

    // Overlap after traffic
    if (name == "late") begin
      overlap_passes();
    end

    // Let the last tags drain
    repeat (FAULT_CYCLES) next_cycle();
    $display("SCORE-OVERLAP PASS");
    $finish;
  end

endmodule
