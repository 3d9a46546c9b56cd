// Top-level smoke bench

`timescale 1ps/1ps

module attn_engine_smoke_tb;

  import attn_pkg::*;

  localparam int  CLOCK_PERIOD    = 1250;
  localparam int  REG_PERIOD      = 10000;
  localparam int  PASS_WORDS      = PASS_SLOTS * WORDS;
  localparam int  QUERY_VECTORS   = 128;
  localparam int  TIMEOUT_CYCLES  = 300000;

  // Clocks, with the register clock at an unrelated phase
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #(CLOCK_PERIOD / 2) clk = !clk;

  initial begin
    #3100;
    forever #(REG_PERIOD / 2) reg_clk = !reg_clk;
  end

  // Device under test
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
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
  logic         res_ready = 1'b0;
  logic [255:0] res_data;
  logic         res_last;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_we = 1'b0;
  logic [5:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         reg_err;
  logic [19:0]  scan_out;

  attn_engine u_dut (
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
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_last   (res_last),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_err    (reg_err),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (20'd0),
    .scan_out   (scan_out)
  );

  // Check counting
  longint cycle = 0;
  int     passed = 0;
  int     failed = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end
    else begin
      failed++;
      if (failed <= 40) begin
        $display("smoke: FAIL %s (cycle %0d)", message, cycle);
      end
    end
  endtask

  // Query vectors from the reference model
  logic [391:0] query_vectors [QUERY_VECTORS];

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/top/query_vectors.hex";
    end
    $readmemh(path, query_vectors);
  end

  // Query source
  typedef struct packed {
    logic [255:0] data;
    logic         last;
  } query_beat_t;

  query_beat_t query_queue [$];
  longint      query_accepts = 0;
  longint      query_first_cycle [$];
  longint      query_last_cycle [$];
  int          query_beat_number = 0;

  always @(posedge clk) begin
    if (q_valid && q_ready) begin
      void'(query_queue.pop_front());
      query_accepts++;
      if (query_beat_number == 0) begin
        query_first_cycle.push_back(cycle);
      end
      query_beat_number = q_last ? 0 : query_beat_number + 1;
      if (q_last) begin
        query_last_cycle.push_back(cycle);
      end
    end
    if (query_queue.size() != 0) begin
      q_valid <= 1'b1;
      q_data  <= query_queue[0].data;
      q_last  <= query_queue[0].last;
    end
    else begin
      q_valid <= 1'b0;
    end
  end

  // Append source
  typedef struct packed {
    logic [255:0] data;
    logic [3:0]   exp;
    logic         prefill;
    logic         last;
  } append_beat_t;

  int           bench_sinks = 0;
  int           bench_window = 0;
  bit           bench_mark = 1'b0;
  append_beat_t append_queue [$];
  longint       append_accepts = 0;
  longint       append_first_cycle [$];
  longint       append_last_cycle [$];
  longint       decode_last_cycle [$];
  int           append_beat_number = 0;
  logic         append_prefill = 1'b0;

  always @(posedge clk) begin
    if (kv_valid && kv_ready) begin
      void'(append_queue.pop_front());
      append_accepts++;
      if (append_beat_number == 0) begin
        append_first_cycle.push_back(cycle);
        append_prefill = kv_prefill;
      end
      if (kv_last) begin
        append_last_cycle.push_back(cycle);
        if (append_beat_number == 7 && !append_prefill) begin
          decode_last_cycle.push_back(cycle);
        end
        if (append_beat_number == 7 && bench_sinks < SINK_TOKENS) begin
          bench_sinks++;
        end
        else if (append_beat_number == 7) begin
          bench_window++;
          bench_mark = 1'b0;
        end
        else if (bench_sinks == SINK_TOKENS && bench_window >= WINDOW_TOKENS) begin
          bench_mark = 1'b1;
        end
      end
      append_beat_number = kv_last ? 0 : append_beat_number + 1;
    end
    if (append_queue.size() != 0) begin
      kv_valid   <= 1'b1;
      kv_data    <= append_queue[0].data;
      kv_exp     <= append_queue[0].exp;
      kv_prefill <= append_queue[0].prefill;
      kv_last    <= append_queue[0].last;
    end
    else begin
      kv_valid <= 1'b0;
    end
  end

  // Window contents as the bench expects them
  logic [127:0] bank_words [2][BANKS][BANK_TOKENS][WORDS];
  logic [3:0]   bank_exps [2][BANKS][BANK_TOKENS];
  logic [127:0] sink_words [2][SINK_TOKENS][WORDS];
  logic [3:0]   sink_exps [2][SINK_TOKENS];
  int           offered_sinks = 0;
  int           offered_window = 0;

  // Offer one token; a good frame is stored in the next free slot
  task automatic offer_token(input bit prefill, input int beats);
    logic [127:0] words [2][WORDS];
    logic [3:0]   exps [2];
    append_beat_t beat;
    for (int kv = 0; kv < 2; kv++) begin
      exps[kv] = 4'($urandom_range(15));
      for (int word = 0; word < WORDS; word++) begin
        words[kv][word] = {$urandom, $urandom, $urandom, $urandom};
      end
    end
    for (int number = 0; number < beats; number++) begin
      beat.data    = {words[number / 4][2 * (number % 4) + 1], words[number / 4][2 * (number % 4)]};
      beat.exp     = exps[number / 4];
      beat.prefill = prefill;
      beat.last    = number == beats - 1;
      append_queue.push_back(beat);
    end
    if (beats == 8) begin
      if (offered_sinks < SINK_TOKENS) begin
        for (int kv = 0; kv < 2; kv++) begin
          sink_exps[kv][offered_sinks] = exps[kv];
          for (int word = 0; word < WORDS; word++) begin
            sink_words[kv][offered_sinks][word] = words[kv][word];
          end
        end
        offered_sinks++;
      end
      else begin
        for (int kv = 0; kv < 2; kv++) begin
          bank_exps[kv][offered_window % 4][(offered_window / 4) % 128] = exps[kv];
          for (int word = 0; word < WORDS; word++) begin
            bank_words[kv][offered_window % 4][(offered_window / 4) % 128][word] = words[kv][word];
          end
        end
        offered_window++;
      end
    end
  endtask

  // Offer one query from the vector file
  int query_number = 0;
  int step_queries [$];

  task automatic offer_query(input int beats);
    query_beat_t beat;
    for (int number = 0; number < beats; number++) begin
      beat.data = query_vectors[(32 * query_number + number) % QUERY_VECTORS][255:0];
      beat.last = number == beats - 1;
      query_queue.push_back(beat);
    end
    if (beats == 32) begin
      step_queries.push_back(query_number);
    end
    query_number++;
  endtask

  // Result sink with back-pressure
  int     ready_percent = 100;
  int     result_beat = 0;
  int     results_done = 0;
  longint result_last_cycle [$];
  longint result_first_cycle [$];
  int     result_step [$];

  always @(posedge clk) begin
    if (res_valid && res_ready) begin
      int step_tag_query;
      if (result_beat == 0) begin
        result_first_cycle.push_back(cycle);
      end
      step_tag_query = result_step.size() != 0 ? result_step[0] : 0;
`ifndef REAL_TILE
      for (int head = 0; head < BANKS; head++) begin
        logic [63:0] value;
        logic [391:0] vector;
        value  = res_data[64 * head +: 64];
        vector = query_vectors[(32 * step_tag_query + 8 * head) % QUERY_VECTORS];
        check(value[5:0] == 6'(result_beat), $sformatf("result beat order, head %0d", head));
        check(value[18:16] == 3'(head), $sformatf("result lane of head %0d", head));
        check(value[63:48] == {vector[391:384], vector[263:256]}, $sformatf("result query tag, head %0d", head));
      end
`endif
      check(res_last == (result_beat == 31), "res_last on beat 31 only");
      if (res_last) begin
        result_last_cycle.push_back(cycle);
        results_done++;
        result_beat = 0;
        if (result_step.size() != 0) begin
          void'(result_step.pop_front());
        end
      end
      else begin
        result_beat++;
      end
    end
    res_ready <= $urandom_range(99) < ready_percent;
  end

  // Step events
  longint step_start_cycle [$];
  longint pass_first_cycle [$];
  longint pass_last_cycle [$];
  longint pass_done_cycle [$];
  longint drain_start_cycle [$];
  longint write_last_cycle = 0;
  longint bus_last_cycle = 0;
  longint bus_gap_minimum = 1000;
  longint advance_cycle [$];
  longint drain_latency = 0;

  always @(posedge clk) begin
    if (u_dut.step_start) begin
      step_start_cycle.push_back(cycle);
      if (cycle - bus_last_cycle < bus_gap_minimum) begin
        bus_gap_minimum = cycle - bus_last_cycle;
      end
    end
    if (u_dut.wr_valid != '0 || u_dut.qry_valid != '0) begin
      bus_last_cycle = cycle;
    end
    if (u_dut.drain_advance) begin
      advance_cycle.push_back(cycle);
    end
    if (u_dut.tile_res_valid[0] && advance_cycle.size() != 0) begin
      drain_latency = cycle - advance_cycle.pop_front();
    end
    if (u_dut.pass_done[0]) begin
      pass_done_cycle.push_back(cycle);
    end
    if (u_dut.drain_start) begin
      drain_start_cycle.push_back(cycle);
    end
    if (u_dut.wr_valid != '0 || u_dut.sink_write_valid) begin
      write_last_cycle = cycle;
    end
  end

  // Check the query words in every tile when a step starts
  always @(posedge clk) begin
    if (u_dut.step_start && step_queries.size() != 0) begin
      int query;
      query = step_queries.pop_front();
      result_step.push_back(query);
      check_query(0, query, u_dut.u_tile0.query_word, u_dut.u_tile0.query_exp);
      check_query(1, query, u_dut.u_tile1.query_word, u_dut.u_tile1.query_exp);
      check_query(2, query, u_dut.u_tile2.query_word, u_dut.u_tile2.query_exp);
      check_query(3, query, u_dut.u_tile3.query_word, u_dut.u_tile3.query_exp);
    end
  end

  task automatic check_query(input int head, input int query, input logic [WORDS-1:0][127:0] data,
                             input logic [WORDS-1:0][7:0] exps);
    int mismatches;
    mismatches = 0;
    for (int word = 0; word < WORDS; word++) begin
      logic [391:0] vector;
      vector = query_vectors[(32 * query + 8 * head + word) % QUERY_VECTORS];
      if (data[word] !== vector[383:256] || exps[word] !== vector[391:384]) begin
        mismatches++;
      end
    end
    check(mismatches == 0, $sformatf("query words of head %0d against the model (%0d wrong)", head, mismatches));
  endtask

  // Writes only between steps
  always @(posedge clk) begin
    if (u_dut.u_step_control.state != 2'd0) begin
      check(u_dut.wr_valid == '0 && !u_dut.sink_write_valid, "no append write while a step runs");
    end
  end

  // Issue monitor: rotation, ring addressing and token masking at stage 0
  typedef struct packed {
    longint     issue_cycle;
    logic [2:0] source;
    logic [6:0] index;
    logic [2:0] word;
    logic       kv;
    logic       token_valid;
  } issue_t;

  issue_t issue_queue [BANKS][$];
  int     pass_word = 0;
  int     passes_issued = 0;
  int     distinct_slots = 0;

  function automatic bit expected_valid(input int source, input int index);
    if (source == 4) begin
      return index < bench_sinks;
    end
    if (bench_window >= WINDOW_TOKENS) begin
      return !(bench_mark && 4 * index + source == bench_window % WINDOW_TOKENS);
    end
    return 4 * index + source < bench_window;
  endfunction

  always @(posedge clk) begin
    if (u_dut.u_step_control.pass_start) begin
      pass_word = 0;
    end
    if (!rst_n) begin
      for (int tile = 0; tile < BANKS; tile++) begin
        issue_queue[tile].delete();
      end
    end
    else if (u_dut.addr_valid) begin
      int slot;
      int word;
      int index;
      int turn;
      bit phase2;
      bit [SOURCES-1:0] used;
      slot   = pass_word / WORDS;
      word   = pass_word % WORDS;
      phase2 = slot >= PHASE1_ROUNDS * SOURCES;
      index  = phase2 ? PHASE1_ROUNDS + (slot - PHASE1_ROUNDS * SOURCES) / BANKS : slot / SOURCES;
      turn   = phase2 ? (slot - PHASE1_ROUNDS * SOURCES) % BANKS : slot % SOURCES;
      if (pass_word == 0) begin
        pass_first_cycle.push_back(cycle);
      end
      check(int'(u_dut.addr_index) == index && int'(u_dut.addr_word) == word, "address follows the ring order");
      check(u_dut.slot_pass_last == (pass_word == PASS_WORDS - 1), "slot_pass_last on the last word only");
      used = '0;
      for (int tile = 0; tile < BANKS; tile++) begin
        int source;
        issue_t record;
        source = phase2 ? (tile + turn) % BANKS : (tile + turn) % SOURCES;
        check(int'(u_dut.slot_source[tile]) == source, $sformatf("tile %0d source rotation", tile));
        check(u_dut.slot_token_valid[tile] == expected_valid(source, index), $sformatf("tile %0d token valid", tile));
        used[u_dut.slot_source[tile]] = 1'b1;
        record.issue_cycle = cycle;
        record.source      = u_dut.slot_source[tile];
        record.index       = u_dut.addr_index;
        record.word        = u_dut.addr_word;
        record.kv          = u_dut.addr_kv;
        record.token_valid = u_dut.slot_token_valid[tile];
        issue_queue[tile].push_back(record);
      end
      if ($countones(used) == BANKS) begin
        distinct_slots++;
      end
      pass_word++;
      if (pass_word == PASS_WORDS) begin
        pass_last_cycle.push_back(cycle);
        passes_issued++;
      end
    end
  end

  // Lane monitor: 8 cycles from issue to the lane operand register, right word
  int latency_good [SOURCES][BANKS];
  int latency_bad = 0;

  task automatic lane_check(input int tile, input logic valid, input logic [127:0] data, input logic [3:0] exponent,
                            input logic [2:0] source, input logic [6:0] index, input logic [2:0] word,
                            input logic token_valid);
    issue_t expected;
    logic [127:0] word_expected;
    logic [3:0]   exp_expected;
    bit           good;
    if (!valid || !rst_n) begin
      return;
    end
    if (issue_queue[tile].size() == 0) begin
      check(1'b0, $sformatf("tile %0d lane word without an issue", tile));
      return;
    end
    expected = issue_queue[tile].pop_front();
    good = cycle - expected.issue_cycle == 8 && source == expected.source && index == expected.index
           && word == expected.word && token_valid == expected.token_valid;
    if (good && token_valid) begin
      if (source == 3'd4) begin
        word_expected = sink_words[expected.kv][index[3:0]][word];
        exp_expected  = sink_exps[expected.kv][index[3:0]];
      end
      else begin
        word_expected = bank_words[expected.kv][source[1:0]][index][word];
        exp_expected  = bank_exps[expected.kv][source[1:0]][index];
      end
      good = data === word_expected && exponent === exp_expected;
      if (good) begin
        latency_good[source][tile]++;
      end
    end
    if (!good) begin
      latency_bad++;
      check(1'b0, $sformatf("tile %0d lane word from source %0d index %0d word %0d after %0d cycles", tile,
                            expected.source, expected.index, expected.word, cycle - expected.issue_cycle));
    end
  endtask

  always @(posedge clk) begin
    lane_check(0, u_dut.u_tile0.op_valid, u_dut.u_tile0.op_data, u_dut.u_tile0.op_exp, u_dut.u_tile0.op_source,
               u_dut.u_tile0.op_index, u_dut.u_tile0.op_word, u_dut.u_tile0.op_token_valid);
    lane_check(1, u_dut.u_tile1.op_valid, u_dut.u_tile1.op_data, u_dut.u_tile1.op_exp, u_dut.u_tile1.op_source,
               u_dut.u_tile1.op_index, u_dut.u_tile1.op_word, u_dut.u_tile1.op_token_valid);
    lane_check(2, u_dut.u_tile2.op_valid, u_dut.u_tile2.op_data, u_dut.u_tile2.op_exp, u_dut.u_tile2.op_source,
               u_dut.u_tile2.op_index, u_dut.u_tile2.op_word, u_dut.u_tile2.op_token_valid);
    lane_check(3, u_dut.u_tile3.op_valid, u_dut.u_tile3.op_data, u_dut.u_tile3.op_exp, u_dut.u_tile3.op_source,
               u_dut.u_tile3.op_index, u_dut.u_tile3.op_word, u_dut.u_tile3.op_token_valid);
  end

  // Ports idle in reset: from the third edge after rst_n falls until it rises
  int reset_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges <= reset_edges + 1;
      if (reset_edges >= 3) begin
        check(!q_ready && !kv_ready && !res_valid, "ports idle while the core is in reset");
      end
    end
    else begin
      reset_edges <= 0;
    end
  end

  // Register access on the register clock
  task automatic reg_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int wait_cycles;
    @(negedge reg_clk);
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    wait_cycles = 0;
    do begin
      @(negedge reg_clk);
      wait_cycles++;
    end while (!reg_ack && wait_cycles < 100);
    check(reg_ack, "register acknowledge arrives");
    read_data = reg_rdata;
    error     = reg_err;
    reg_req   = 1'b0;
    wait_cycles = 0;
    do begin
      @(negedge reg_clk);
      wait_cycles++;
    end while (reg_ack && wait_cycles < 100);
    check(!reg_ack, "register acknowledge falls");
  endtask

  task automatic reg_read(input logic [5:0] address, output logic [31:0] value);
    logic error;
    reg_access(1'b0, address, '0, value, error);
    check(!error, $sformatf("read of register %0d without error", address));
  endtask

  task automatic reg_write(input logic [5:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic        error;
    reg_access(1'b1, address, value, unused, error);
    check(!error, $sformatf("write of register %0d without error", address));
  endtask

  task automatic expect_register(input logic [5:0] address, input logic [31:0] value, input string name);
    logic [31:0] read_value;
    reg_read(address, read_value);
    check(read_value == value, $sformatf("%s reads 0x%08x, expected 0x%08x", name, read_value, value));
  endtask

  // Wait helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_results(input int count);
    while (results_done < count) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_appends_taken();
    while (append_queue.size() != 0) begin
      @(negedge clk);
    end
  endtask

  // Count edges from a release until both ready outputs are high
  task automatic release_core_reset(output int edges);
    #(CLOCK_PERIOD / 4);
    rst_n = 1'b1;
    edges = 0;
    while (!(q_ready && kv_ready) && edges < 20) begin
      @(posedge clk);
      #1;
      edges++;
    end
  endtask

  // Print the phases of one step
  task automatic report_step(input int step, input int score_pass);
    $display("smoke: step %0d: step_start %0d cycles after the last query beat, %0d after the last decode append beat",
             step, step_start_cycle[step] - query_last_cycle[step], step_start_cycle[step] - decode_last_cycle[step]);
    $display("smoke: step %0d: first address %0d cycle after step_start", step,
             pass_first_cycle[score_pass] - step_start_cycle[step]);
    $display("smoke: step %0d: score pass %0d cycles, value pass %0d cycles", step,
             pass_last_cycle[score_pass] - pass_first_cycle[score_pass] + WORD_CYCLES,
             pass_last_cycle[score_pass + 1] - pass_first_cycle[score_pass + 1] + WORD_CYCLES);
    $display("smoke: step %0d: last score address to tile pass_done %0d, pass_done to first value address %0d",
             step, pass_done_cycle[score_pass] - pass_last_cycle[score_pass],
             pass_first_cycle[score_pass + 1] - pass_done_cycle[score_pass]);
    $display("smoke: step %0d: last value address to pass_done %0d, pass_done to drain_start %0d", step,
             pass_done_cycle[score_pass + 1] - pass_last_cycle[score_pass + 1],
             drain_start_cycle[step] - pass_done_cycle[score_pass + 1]);
    $display("smoke: step %0d: drain_start to last result beat %0d cycles", step,
             result_last_cycle[step] - drain_start_cycle[step]);
    $display("smoke: step %0d: first query beat to last result beat %0d cycles", step,
             result_last_cycle[step] - query_first_cycle[step]);
    check(pass_last_cycle[score_pass] - pass_first_cycle[score_pass] + WORD_CYCLES == longint'(PASS_WORDS * WORD_CYCLES),
          "score pass length");
    check(pass_last_cycle[score_pass + 1] - pass_first_cycle[score_pass + 1] + WORD_CYCLES == longint'(PASS_WORDS * WORD_CYCLES),
          "value pass length");
    check(decode_last_cycle[step] < step_start_cycle[step], "decode append stored before step_start");
  endtask

  // Watchdog
  always @(posedge clk) begin
    if (cycle > TIMEOUT_CYCLES) begin
      $display("smoke: FAIL time-out at cycle %0d", cycle);
      $display("smoke: %0d passed, %0d failed", passed, failed + 1);
      $finish;
    end
  end

  // Test sequence
  initial begin
    logic [31:0] value;
    logic        error;
    int          edges;
    longint      mark;

    $display("smoke: reset");
    #(20 * CLOCK_PERIOD + 300);
    reg_rst_n = 1'b1;
    release_core_reset(edges);
    $display("smoke: ports ready %0d edges after the core reset is released", edges);
    check(edges == 3, "ports ready from the third edge after release");

    // Register reads and writes
    $display("smoke: registers");
    expect_register(6'h00, 32'h4154544E, "ID");
    expect_register(6'h01, {16'd512, 8'd4, 8'(LANES)}, "PARAM");
    expect_register(6'h03, 32'h3B0293EE, "SCALE after reset");
    expect_register(6'h04, 32'h0, "STATUS after reset");
    reg_write(6'h03, 32'hBF800001);
    expect_register(6'h03, 32'h3F800001, "SCALE after write, bit 31 read-only");
    reg_write(6'h03, 32'h3B0293EE);
    expect_register(6'h02, 32'h0, "CONTROL");
    expect_register(6'h3F, 32'h0, "unlisted address");

    // Sinks and a few window tokens, all prefill
    $display("smoke: prefill of 16 sinks and 5 window tokens");
    mark = cycle;
    for (int token = 0; token < 16; token++) begin
      offer_token(1'b1, 8);
    end
    wait_appends_taken();
    $display("smoke: 16 sink appends took %0d cycles", append_last_cycle[15] - append_first_cycle[0] + 1);
    check(append_last_cycle[15] - append_first_cycle[0] + 1 == 16 * 16 - 1, "sink appends take 16 cycles each");
    for (int token = 0; token < 5; token++) begin
      offer_token(1'b1, 8);
    end
    wait_appends_taken();
    check(append_last_cycle[20] - append_first_cycle[16] + 1 == 5 * 8, "window appends take 8 cycles each");
    wait_cycles(4);
    expect_register(6'h05, {11'd0, 5'd16, 6'd0, 10'd5}, "FILL after prefill");

    // First decode step, under result back-pressure
    $display("smoke: decode step 1 with the result port stalled half the time");
    ready_percent = 50;
    offer_query(32);
    wait_cycles(20);
    offer_token(1'b0, 8);
    wait_results(1);
    report_step(0, 0);
    expect_register(6'h06, 32'd1, "STEPS after one step");
    expect_register(6'h05, {11'd0, 5'd16, 6'd0, 10'd6}, "FILL after one step");

    // Steady state: every frame offered as early as the ports allow
    $display("smoke: three steps offered back to back");
    ready_percent = 100;
    for (int step = 0; step < 3; step++) begin
      offer_query(32);
      offer_token(1'b0, 8);
    end
    wait_results(4);
    for (int step = 1; step < 4; step++) begin
      report_step(step, 2 * step);
    end
    $display("smoke: result interval in steady state %0d and %0d cycles",
             result_last_cycle[2] - result_last_cycle[1], result_last_cycle[3] - result_last_cycle[2]);
    check(result_last_cycle[3] - result_last_cycle[2] <= 8600 * 16 / LANES, "step interval within the limit");
    $display("smoke: tile res_valid %0d cycles after drain_advance at the tile pins", drain_latency);
    $display("smoke: step_start at least %0d cycles after the last query or write bus beat", bus_gap_minimum);
    check(bus_gap_minimum >= 3, "tile buses quiet before step_start");
    $display("smoke: %0d of %0d slots had four different sources", distinct_slots, passes_issued * PASS_SLOTS * WORDS);
    check(distinct_slots == passes_issued * PASS_WORDS, "every tile reads a different source in every slot");
    for (int source = 0; source < SOURCES; source++) begin
      for (int tile = 0; tile < BANKS; tile++) begin
        check(latency_good[source][tile] > 0, $sformatf("source %0d to tile %0d seen at 8 cycles", source, tile));
      end
    end

    // Register reset alone during a step
    $display("smoke: register-domain reset during a step");
    offer_query(32);
    offer_token(1'b0, 8);
    while (step_start_cycle.size() < 5) begin
      @(negedge clk);
    end
    @(negedge reg_clk);
    reg_we   = 1'b0;
    reg_addr = 6'h05;
    reg_req  = 1'b1;
    repeat (2) @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    repeat (3) @(negedge reg_clk);
    check(!reg_ack && !reg_err, "register reset clears reg_ack and reg_err");
    reg_rst_n = 1'b1;
    wait_results(5);
    expect_register(6'h06, 32'd5, "STEPS after the register reset");

    // Frame length errors
    $display("smoke: wrong-length frames");
    offer_query(5);
    offer_token(1'b1, 3);
    wait_appends_taken();
    while (query_queue.size() != 0) begin
      @(negedge clk);
    end
    wait_cycles(10);
    expect_register(6'h07, {16'd1, 16'd1}, "DROPS after one short frame of each");

    // Flush a held query, then clear the window
    $display("smoke: FLUSH and CLEAR");
    offer_query(32);
    while (query_queue.size() != 0) begin
      @(negedge clk);
    end
    void'(step_queries.pop_back());
    wait_cycles(10);
    expect_register(6'h04, 32'h4, "STATUS with a held query");
    reg_write(6'h02, 32'h2);
    expect_register(6'h04, 32'h0, "STATUS after FLUSH");
    reg_write(6'h02, 32'h1);
    wait_cycles(4);
    expect_register(6'h05, 32'h0, "FILL after CLEAR");
    bench_sinks    = 0;
    bench_window   = 0;
    offered_sinks  = 0;
    offered_window = 0;

    // Core reset during a value pass, with a query frame half sent
    $display("smoke: core reset during a step");
    for (int token = 0; token < 18; token++) begin
      offer_token(1'b1, 8);
    end
    wait_appends_taken();
    offer_query(32);
    offer_token(1'b0, 8);
    offer_query(32);
    while (pass_first_cycle.size() < 12) begin
      @(negedge clk);
    end
    while (query_queue.size() > 20) begin
      @(negedge clk);
    end
    fork
      begin
        logic [31:0] read_value;
        logic        read_error;
        reg_access(1'b1, 6'h03, 32'h12345678, read_value, read_error);
        check(read_error, "write overlapping the core reset ends with reg_err");
      end
      begin
        repeat (2) @(negedge reg_clk);
        #(CLOCK_PERIOD / 3);
        rst_n = 1'b0;
      end
    join
    mark = cycle;
    wait_cycles(40);
    check(query_queue.size() > 0 && query_queue.size() < 20, "query frame resumes mid-frame after the reset");
    step_queries.delete();
    result_step.delete();
    bench_sinks    = 0;
    bench_window   = 0;
    offered_sinks  = 0;
    offered_window = 0;
    release_core_reset(edges);
    $display("smoke: ports ready %0d edges after the core reset is released", edges);
    check(edges == 3, "ports ready from the third edge after release");
    check(results_done == 5, "abandoned step delivers no result");
    reg_access(1'b0, 6'h03, '0, value, error);
    $display("smoke: read in the first register cycle after the core reset: reg_err %0d", error);
    check(error ? value == 32'h0 : value == 32'h3B0293EE, "first access after the core reset");
    expect_register(6'h03, 32'h3B0293EE, "SCALE not written late after the core reset");
    expect_register(6'h05, 32'h0, "FILL after the core reset");
    expect_register(6'h06, 32'h0, "STEPS after the core reset");
    while (query_queue.size() != 0) begin
      @(negedge clk);
    end
    wait_cycles(10);
    expect_register(6'h07, {16'd0, 16'd1}, "DROPS counts the resumed query frame");
    reg_write(6'h02, 32'h2);

    // Recover with a fresh window and one step
    $display("smoke: step after the core reset");
    for (int token = 0; token < 16; token++) begin
      offer_token(1'b1, 8);
    end
    offer_token(1'b0, 8);
    offer_query(32);
    wait_results(6);
    expect_register(6'h06, 32'd1, "STEPS after the recovery step");

    // Wrap the window, lose the oldest token to a dropped frame, then step
    $display("smoke: full window with a slot marked empty");
    for (int token = 0; token < WINDOW_TOKENS + 2; token++) begin
      offer_token(1'b1, 8);
    end
    offer_token(1'b1, 5);
    wait_appends_taken();
    wait_cycles(4);
    expect_register(6'h05, {11'd0, 5'd16, 6'd0, 10'd511}, "FILL with a slot marked empty");
    expect_register(6'h04, 32'h20, "STATUS with a slot marked empty");
    offer_query(32);
    wait_cycles(100);
    offer_token(1'b0, 8);
    while (step_start_cycle.size() < 8) begin
      @(negedge clk);
    end
    check(!bench_mark, "the decode append fills the marked slot");
    wait_results(7);
    offer_query(32);
    offer_token(1'b1, 4);
    offer_token(1'b0, 8);
    wait_results(8);
    expect_register(6'h05, {11'd0, 5'd16, 6'd0, 10'd512}, "FILL once the decode append refills the slot");
    expect_register(6'h04, 32'h0, "STATUS once the decode append refills the slot");
    expect_register(6'h06, 32'd3, "STEPS after the full-window steps");

    $display("smoke: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
