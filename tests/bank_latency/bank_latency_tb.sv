// Bank access latency test

`timescale 1ns / 1ps

module bank_latency_tb;

  import attn_pkg::*;

  localparam real PERIOD_NS      = 1.25;
  localparam int  LATENCY        = 8;
  localparam int  WINDOW_PREFILL = WINDOW_TOKENS - 1;
  localparam int  TIMEOUT_CYCLES = 40000;
  localparam logic [7:0] MARKER  = 8'h5A;

  // Clocks and resets
  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #5.0 reg_clk = ~reg_clk;

  // Ports
  logic         q_valid = 1'b0;
  logic         q_ready;
  logic [255:0] q_data = '0;
  logic         q_last = 1'b0;
  logic         kv_valid = 1'b0;
  logic         kv_ready;
  logic [255:0] kv_data = '0;
  logic [3:0]   kv_exp = '0;
  logic         kv_prefill = 1'b0;
  logic         kv_last = 1'b0;
  logic         res_valid;
  logic [255:0] res_data;
  logic         res_last;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_err;
  logic [19:0]  scan_out;

  attn_engine dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .q_valid    (q_valid),
    .q_ready    (q_ready),
    .q_data     (q_data),
    .q_last     (q_last),
    .kv_valid   (kv_valid),
    .kv_ready   (kv_ready),
    .kv_data    (kv_data),
    .kv_exp     (kv_exp),
    .kv_prefill (kv_prefill),
    .kv_last    (kv_last),
    .res_valid  (res_valid),
    .res_ready  (1'b1),
    .res_data   (res_data),
    .res_last   (res_last),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (1'b0),
    .reg_ack    (reg_ack),
    .reg_we     (1'b0),
    .reg_addr   (6'd0),
    .reg_wdata  (32'd0),
    .reg_rdata  (reg_rdata),
    .reg_err    (reg_err),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (20'd0),
    .scan_out   (scan_out)
  );

  // Stage 0: the sequencer's output register
  logic                   issue_valid;
  logic                   issue_kv;
  logic [6:0]             issue_index;
  logic [2:0]             issue_word;
  logic [BANKS-1:0][2:0]  issue_source;

  assign issue_valid  = dut.u_sequencer.addr_valid;
  assign issue_kv     = dut.u_sequencer.addr_kv;
  assign issue_index  = dut.u_sequencer.addr_index;
  assign issue_word   = dut.u_sequencer.addr_word;
  assign issue_source = dut.u_sequencer.slot_source;

  // Stage 8: each tile's lane operand register
  // At 8 lanes the register holds each word for a second cycle (op_half), so only its first cycle is a load.
  logic [BANKS-1:0]         operand_valid;
  logic [BANKS-1:0]         operand_half;
  logic [BANKS-1:0][127:0]  operand_data;

  assign operand_valid[0] = dut.u_tile0.op_valid;
  assign operand_valid[1] = dut.u_tile1.op_valid;
  assign operand_valid[2] = dut.u_tile2.op_valid;
  assign operand_valid[3] = dut.u_tile3.op_valid;
  assign operand_half[0]  = dut.u_tile0.u_operand.op_half;
  assign operand_half[1]  = dut.u_tile1.u_operand.op_half;
  assign operand_half[2]  = dut.u_tile2.u_operand.op_half;
  assign operand_half[3]  = dut.u_tile3.u_operand.op_half;
  assign operand_data[0]  = dut.u_tile0.op_data;
  assign operand_data[1]  = dut.u_tile1.op_data;
  assign operand_data[2]  = dut.u_tile2.op_data;
  assign operand_data[3]  = dut.u_tile3.op_data;

  // Tagged word: marker, source, local index, word, K or V
  function automatic logic [127:0] tag_word(input int source, input int index, input int word, input int kv);
    logic [127:0] value;
    value[7:0]   = MARKER;
    value[15:8]  = 8'(source);
    value[23:16] = 8'(index);
    value[31:24] = 8'(word);
    value[39:32] = 8'(kv);
    for (int i = 5; i < 16; i++) begin
      value[8*i +: 8] = 8'(i * 17 + source * 5 + index * 3 + word + kv * 64);
    end
    return value;
  endfunction

  // Count clock edges
  longint cycle;

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  // Issue cycles by address and slot within the round
  longint issue_cycle [2][BANK_TOKENS][WORDS][SOURCES];
  logic [BANKS-1:0][2:0] issue_tile_source [2][BANK_TOKENS][WORDS][SOURCES];
  int     issue_count [2][BANK_TOKENS][WORDS];

  // Latency figures of each source-tile pair
  int     pair_count [SOURCES][BANKS];
  int     pair_min [SOURCES][BANKS];
  int     pair_max [SOURCES][BANKS];
  int     error_count;

  // Record issues and arrivals between edges
  always @(negedge clk) begin
    int slot;
    int source;
    int index;
    int word;
    int kv;
    int rotation;
    longint latency;

    // Stage 0
    if (issue_valid) begin
      slot = issue_count[issue_kv][issue_index][issue_word];
      if (slot < SOURCES) begin
        issue_cycle[issue_kv][issue_index][issue_word][slot] = cycle;
        issue_tile_source[issue_kv][issue_index][issue_word][slot] = issue_source;
      end
      issue_count[issue_kv][issue_index][issue_word] = slot + 1;
    end

    // Stage 8
    for (int tile = 0; tile < BANKS; tile++) begin
      if (operand_valid[tile] && !operand_half[tile]) begin
        source = int'(operand_data[tile][15:8]);
        index = int'(operand_data[tile][23:16]);
        word = int'(operand_data[tile][31:24]);
        kv = int'(operand_data[tile][39:32]);
        if (operand_data[tile][7:0] != MARKER || source >= SOURCES || index >= BANK_TOKENS || word >= WORDS || kv > 1
            || operand_data[tile] != tag_word(source, index, word, kv)) begin
          error_count++;
          $display("ERROR cycle %0d: tile %0d operand %032h is no tagged word", cycle, tile, operand_data[tile]);
          continue;
        end

        // Find the slot in which this tile reads that source
        rotation = index < PHASE1_ROUNDS ? SOURCES : BANKS;
        slot = (source - tile + rotation) % rotation;
        if (slot >= issue_count[kv][index][word]) begin
          error_count++;
          $display("ERROR cycle %0d: tile %0d got source %0d index %0d word %0d before its address was issued", cycle,
                   tile, source, index, word);
          continue;
        end
        if (issue_tile_source[kv][index][word][slot][tile] != 3'(source)) begin
          error_count++;
          $display("ERROR cycle %0d: tile %0d got source %0d, but the sequencer named source %0d for that slot", cycle,
                   tile, source, issue_tile_source[kv][index][word][slot][tile]);
        end

        // Accumulate the pair's latency
        latency = cycle - issue_cycle[kv][index][word][slot];
        if (pair_count[source][tile] == 0 || latency < pair_min[source][tile]) begin
          pair_min[source][tile] = int'(latency);
        end
        if (pair_count[source][tile] == 0 || latency > pair_max[source][tile]) begin
          pair_max[source][tile] = int'(latency);
        end
        pair_count[source][tile]++;
      end
    end
  end

  // Send one append frame of tagged words
  task automatic send_token(input int source, input int index, input bit prefill);
    for (int beat = 0; beat < 8; beat++) begin
      @(negedge clk);
      kv_valid = 1'b1;
      kv_data = {tag_word(source, index, 2 * (beat % 4) + 1, beat / 4), tag_word(source, index, 2 * (beat % 4), beat / 4)};
      kv_exp = 4'(beat == 0 ? 6 : 7);
      kv_prefill = prefill;
      kv_last = beat == 7;
      while (kv_ready !== 1'b1) begin
        @(negedge clk);
      end
    end
    @(negedge clk);
    kv_valid = 1'b0;
  endtask

  // Send one query frame
  task automatic send_query();
    for (int beat = 0; beat < 32; beat++) begin
      @(negedge clk);
      q_valid = 1'b1;
      q_data = {16{16'h3F80}};
      q_last = beat == 31;
      while (q_ready !== 1'b1) begin
        @(negedge clk);
      end
    end
    @(negedge clk);
    q_valid = 1'b0;
  endtask

  // Watchdog
  initial begin
    #(TIMEOUT_CYCLES * PERIOD_NS);
    $display("ERROR no result after %0d cycles", TIMEOUT_CYCLES);
    $fatal(1, "LATENCY FAIL");
  end

  initial begin
    int expected;
    bit failed;

    // Release the resets
    #41.3 reg_rst_n = 1'b1;
    #20.2 rst_n = 1'b1;
    repeat (10) @(negedge clk);

    // Fill the sinks and all but one window slot
    $display("filling %0d sink and %0d window tokens", SINK_TOKENS, WINDOW_PREFILL);
    for (int token = 0; token < SINK_TOKENS; token++) begin
      send_token(SOURCES - 1, token, 1'b1);
    end
    for (int token = 0; token < WINDOW_PREFILL; token++) begin
      send_token(token % BANKS, token / BANKS, 1'b1);
    end

    // Run one decode step; its token fills the last slot
    $display("cycle %0d: window full, running one step", cycle);
    fork
      send_token(WINDOW_PREFILL % BANKS, WINDOW_PREFILL / BANKS, 1'b0);
      send_query();
    join
    do begin
      @(negedge clk);
    end while (!(res_valid && res_last));
    $display("cycle %0d: step done", cycle);

    // Print the pair table
    $display("source  tile  words  min  max");
    for (int source = 0; source < SOURCES; source++) begin
      for (int tile = 0; tile < BANKS; tile++) begin
        expected = 2 * WORDS * (source == 4 ? PHASE1_ROUNDS : PHASE1_ROUNDS + PHASE2_ROUNDS);
        failed = pair_count[source][tile] != expected || pair_min[source][tile] != LATENCY
                 || pair_max[source][tile] != LATENCY;
        $display("%-6s  %4d  %5d  %3d  %3d%s", source == 4 ? "sink" : $sformatf("bank%0d", source), tile,
                 pair_count[source][tile], pair_min[source][tile], pair_max[source][tile],
                 failed ? $sformatf("   FAIL (expected %0d words at %0d cycles)", expected, LATENCY) : "");
        if (failed) begin
          error_count++;
        end
      end
    end
    if (error_count != 0) begin
      $fatal(1, "LATENCY FAIL: %0d errors", error_count);
    end
    $display("LATENCY PASS: all 20 source-tile pairs take %0d cycles from address issue to the lane operand register",
             LATENCY);
    $finish;
  end

endmodule
