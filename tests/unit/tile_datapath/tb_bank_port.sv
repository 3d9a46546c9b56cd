// Bank port testbench

`timescale 1ns / 1ps

module tb_bank_port #(
  parameter int TILE = 0
);

  import attn_pkg::*;

  localparam int LATENCY = 4;
  localparam int TOKENS  = 6;
  localparam int READS   = TOKENS * 2 * WORDS;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         addr_valid = 1'b0;
  logic         addr_kv = 1'b0;
  logic [6:0]   addr_index = '0;
  logic [2:0]   addr_word = '0;
  logic         wr_valid = 1'b0;
  logic         wr_kv = 1'b0;
  logic [1:0]   wr_beat = '0;
  logic [6:0]   wr_index = '0;
  logic [255:0] wr_data = '0;
  logic [3:0]   wr_exp = '0;
  logic [127:0] bank_data;
  logic [3:0]   bank_exp;

  // Bank port alone, or the whole tile from its pins
  if (TILE == 0) begin : gen_port
    bank_port dut (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (1'b0),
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
  end
  else begin : gen_tile
    logic [3:0]  scan_out;
    logic        pass_done;
    logic        res_valid;
    logic [63:0] res_data;

    bank_tile dut (
      .clk              (clk),
      .rst_n            (!rst),
      .scan_en          (1'b0),
      .scan_mode        (1'b0),
      .scan_in          (4'd0),
      .scan_out         (scan_out),
      .addr_valid       (addr_valid),
      .addr_kv          (addr_kv),
      .addr_index       (addr_index),
      .addr_word        (addr_word),
      .slot_valid       (1'b0),
      .slot_pass        (1'b0),
      .slot_source      (3'd0),
      .slot_index       (7'd0),
      .slot_word        (3'd0),
      .slot_token_valid (1'b0),
      .slot_pass_last   (1'b0),
      .bank_data        (bank_data),
      .bank_exp         (bank_exp),
      .xin_valid        (1'b0),
      .xin_data         (128'd0),
      .xin_exp          (4'd0),
      .xin_source       (3'd0),
      .xin_index        (7'd0),
      .xin_word         (3'd0),
      .xin_token_valid  (1'b0),
      .wr_valid         (wr_valid),
      .wr_kv            (wr_kv),
      .wr_beat          (wr_beat),
      .wr_index         (wr_index),
      .wr_data          (wr_data),
      .wr_exp           (wr_exp),
      .qry_valid        (1'b0),
      .qry_word         (3'd0),
      .qry_data         (128'd0),
      .qry_exp          (8'd0),
      .step_start       (1'b0),
      .cfg_scale        (32'd0),
      .drain_start      (1'b0),
      .drain_advance    (1'b0),
      .pass_done        (pass_done),
      .res_valid        (res_valid),
      .res_data         (res_data)
    );
  end

  always #0.625 clk = ~clk;

  // Token contents as the bench expects them
  logic [6:0]   token_index [TOKENS];
  logic [127:0] token_word  [TOKENS][2][WORDS];
  logic [3:0]   token_exp   [TOKENS][2];

  // Expected output per cycle
  logic         expect_valid [0:4095];
  logic [127:0] expect_data  [0:4095];
  logic [3:0]   expect_exp   [0:4095];

  int cycle = 0;
  int errors = 0;
  int checked = 0;

  // Count falling edges, where inputs change and outputs are compared
  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  // Compare the bank output with the read issued LATENCY cycles earlier
  always @(negedge clk) begin
    if (cycle >= LATENCY && expect_valid[cycle - LATENCY]) begin
      checked <= checked + 1;
      if (bank_data !== expect_data[cycle - LATENCY] || bank_exp !== expect_exp[cycle - LATENCY]) begin
        errors <= errors + 1;
        $display("bank_port: FAIL cycle %0d: data %h exp %h, expected %h exp %h", cycle, bank_data,
                 bank_exp, expect_data[cycle - LATENCY], expect_exp[cycle - LATENCY]);
      end
    end
  end

  // Write one token, eight beats with K then V
  task automatic write_token(input int token, input int gap);
    for (int beat = 0; beat < 2 * 4; beat++) begin
      @(negedge clk);
      wr_valid = 1'b1;
      wr_kv    = (beat >= 4);
      wr_beat  = 2'(beat % 4);
      wr_index = token_index[token];
      wr_data  = {token_word[token][beat / 4][2 * (beat % 4) + 1], token_word[token][beat / 4][2 * (beat % 4)]};
      wr_exp   = (beat % 4 == 0) ? token_exp[token][beat / 4] : 4'($urandom);
      if (gap > 0) begin
        @(negedge clk);
        wr_valid = 1'b0;
        wr_data  = {8{$urandom}};
      end
    end
    @(negedge clk);
    wr_valid = 1'b0;
  endtask

  // Issue one read and note its expected output
  task automatic read_word(input int token, input int kv, input int word);
    @(negedge clk);
    addr_valid = 1'b1;
    addr_kv    = 1'(kv);
    addr_index = token_index[token];
    addr_word  = 3'(word);
    expect_valid[cycle] = 1'b1;
    expect_data[cycle]  = token_word[token][kv][word];
    expect_exp[cycle]   = token_exp[token][kv];
  endtask

  task automatic idle(input int cycles);
    for (int count = 0; count < cycles; count++) begin
      @(negedge clk);
      addr_valid = 1'b0;
      addr_index = 7'($urandom);
    end
  endtask

  int seed = 7;
  int order [READS];
  int swap;
  int pick;

  initial begin
    void'($urandom(seed));
    for (int entry = 0; entry < 4096; entry++) begin
      expect_valid[entry] = 1'b0;
    end

    // Make the tokens, including both ends of the index range
    token_index[0] = 7'd0;
    token_index[1] = 7'd127;
    token_index[2] = 7'd1;
    token_index[3] = 7'd64;
    token_index[4] = 7'd126;
    token_index[5] = 7'd65;
    for (int token = 0; token < TOKENS; token++) begin
      for (int kv = 0; kv < 2; kv++) begin
        token_exp[token][kv] = 4'($urandom);
        for (int word = 0; word < WORDS; word++) begin
          token_word[token][kv][word] = {$urandom, $urandom, $urandom, $urandom};
        end
      end
    end
    token_exp[0][0] = 4'd0;
    token_exp[1][1] = 4'd15;

    // Reset
    repeat (4) @(negedge clk);
    rst = 1'b0;
    idle(2);
    $display("bank_port: %0s", TILE ? "whole tile" : "bank port alone");

    // Write every token, back to back and with gaps
    $display("bank_port: writing %0d tokens", TOKENS);
    for (int token = 0; token < TOKENS; token++) begin
      write_token(token, token % 2);
    end

    // Overwrite one token with new contents
    for (int kv = 0; kv < 2; kv++) begin
      token_exp[3][kv] = 4'($urandom);
      for (int word = 0; word < WORDS; word++) begin
        token_word[3][kv][word] = {$urandom, $urandom, $urandom, $urandom};
      end
    end
    write_token(3, 0);
    idle(1);

    // Read every word in slot order, one a cycle
    $display("bank_port: reading in slot order");
    for (int token = 0; token < TOKENS; token++) begin
      for (int kv = 0; kv < 2; kv++) begin
        for (int word = 0; word < WORDS; word++) begin
          read_word(token, kv, word);
        end
      end
    end
    idle(3);

    // Read every word in random order with random gaps
    $display("bank_port: reading in random order");
    for (int entry = 0; entry < READS; entry++) begin
      order[entry] = entry;
    end
    for (int entry = READS - 1; entry > 0; entry--) begin
      pick = $urandom % (entry + 1);
      swap = order[entry];
      order[entry] = order[pick];
      order[pick] = swap;
    end
    for (int entry = 0; entry < READS; entry++) begin
      read_word(order[entry] / (2 * WORDS), (order[entry] / WORDS) % 2, order[entry] % WORDS);
      if ($urandom % 4 == 0) begin
        idle(1 + $urandom % 2);
      end
    end
    idle(LATENCY + 2);

    // Report
    if (checked != 2 * READS) begin
      $display("bank_port: FAIL, %0d reads checked, expected %0d", checked, 2 * READS);
      $fatal(1);
    end
    if (errors != 0) begin
      $display("bank_port: FAIL, %0d of %0d reads wrong", errors, checked);
      $fatal(1);
    end
    $display("bank_port: PASS, %0d reads with data and exponent at stage %0d of the %0s", checked, LATENCY,
             TILE ? "tile pins" : "bank port");
    $finish;
  end

endmodule
