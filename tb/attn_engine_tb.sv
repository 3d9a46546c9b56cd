// Attention engine testbench

`timescale 1ns / 1ps

module attn_engine_tb;

  // Stimulus operation kinds
  localparam logic [7:0] KIND_END        = 8'h00;
  localparam logic [7:0] KIND_APPEND     = 8'h01;
  localparam logic [7:0] KIND_QUERY      = 8'h02;
  localparam logic [7:0] KIND_REG_WRITE  = 8'h03;
  localparam logic [7:0] KIND_REG_READ   = 8'h04;
  localparam logic [7:0] KIND_RESULT     = 8'h05;
  localparam logic [7:0] KIND_BARRIER    = 8'h06;
  localparam logic [7:0] KIND_WRITE_LIVE = 8'h07;

  // Register map
  localparam logic [5:0]  ADDR_ID      = 6'h00;
  localparam logic [5:0]  ADDR_PARAM   = 6'h01;
  localparam logic [5:0]  ADDR_CONTROL = 6'h02;
  localparam logic [5:0]  ADDR_SCALE   = 6'h03;
  localparam logic [5:0]  ADDR_STATUS  = 6'h04;
  localparam logic [5:0]  ADDR_FILL    = 6'h05;
  localparam logic [31:0] ID_VALUE     = 32'h4154544E;
  localparam logic [31:0] SCALE_RESET  = 32'h3B0293EE;

  // Bench limits
  localparam int MAX_OPS         = 65536;
  localparam int MAX_FRAMES      = MAX_OPS / 32;
  localparam int FRAME_BEATS     = 32;
  localparam int APPEND_BEATS    = 8;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int REG_TIMEOUT     = 60;
  localparam int MAX_REPORTS     = 40;
  localparam int NO_LIMIT        = 32'h7FFFFFFF;
  localparam logic [31:0] BENCH_BEAT = 32'hFFFFFFFF;

  // Step timing in clk edges, with W = 16 / LANES
  localparam int PASS_WORDS          = 4224;
  localparam int START_AFTER_APPEND  = 4;
  localparam int START_AFTER_QUERY   = 8;
  localparam int QUERY_OPEN_AFTER    = 32;
  localparam int APPEND_OPEN_AFTER   = 47;
  localparam int WINDOW_STEP_EXTRA   = 58;
  localparam int RESULT_LAST_AFTER   = 101;
  localparam int DEPENDENT_EXTRA     = 140;

  // Clocks and resets
  real  period_ns = 1.25;
  bit   clocks_on = 0;
  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;

  // Query port
  logic         q_valid = 1'b0;
  logic         q_ready;
  logic [255:0] q_data = '0;
  logic         q_last = 1'b0;

  // Append port
  logic         kv_valid = 1'b0;
  logic         kv_ready;
  logic [255:0] kv_data = '0;
  logic [3:0]   kv_exp = '0;
  logic         kv_prefill = 1'b0;
  logic         kv_last = 1'b0;

  // Result port
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [255:0] res_data;
  logic         res_last;

  // Register port
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_we = 1'b0;
  logic [5:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        reg_err;

  // Scan, held in mission mode
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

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
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run settings
  string       test_name;
  string       first_name = "";
  string       case_name;
  int unsigned seed = 0;
  int          lanes = 0;
  int          word_cycles = 1;
  int          error_count = 0;
  longint      progress = 0;

  // Checks over the whole run
  int cases_checked = 0;
  int steps_checked = 0;
  int reads_checked = 0;
  int steps_timed = 0;

  // Traffic shape
  int gap_percent = 0;
  int gap_max = 0;
  int long_gap_permille = 0;
  int stall_percent = 0;
  int stall_max = 0;
  bit long_stalls = 0;
  bit idle_noise = 0;
  bit drain_open = 0;

  // Edge counts and reset history
  longint core_edges = 0;
  longint reg_edges = 0;
  longint core_fall_edge = 0;
  longint core_rise_edge = 0;
  longint reg_fall_edge = 0;
  longint reg_rise_edge = 0;
  int     core_reset_epoch = 0;
  int     closed_cycles = 0;
  int     closed_offered_cycles = 0;

  // Stimulus of the current case
  logic [271:0] ops [MAX_OPS];
  int append_ops [MAX_OPS];
  int append_gate [MAX_OPS];
  int query_ops [MAX_OPS];
  int query_gate [MAX_OPS];
  int query_segment [MAX_OPS];
  int result_ops [MAX_OPS];
  int sync_ops [MAX_OPS];
  int sync_need_append [MAX_OPS];
  int sync_need_query [MAX_OPS];
  int sync_need_result [MAX_OPS];
  int frame_segment [MAX_FRAMES];
  int frame_need_append [MAX_FRAMES];
  int frame_need_query [MAX_FRAMES];
  int append_total = 0;
  int query_total = 0;
  int result_total = 0;
  int sync_total = 0;
  int frame_total = 0;

  // Progress through the case
  int  append_done = 0;
  int  query_done = 0;
  int  result_done = 0;
  int  sync_done = 0;
  int  append_accepted = 0;
  int  query_accepted = 0;
  int  query_limit = NO_LIMIT;
  int  stalled_frame = -1;
  bit  case_finished = 0;
  real query_time [MAX_OPS];
  real frame_end_time [MAX_FRAMES];
  longint first_query_edge_after_reset = 0;
  longint first_append_edge_after_reset = 0;

  // Port queues
  typedef struct packed {
    logic [271:0] op;
    logic [31:0]  index;
  } beat_t;

  beat_t query_queue [$];
  beat_t append_queue [$];

  // Register port ownership
  bit reg_busy = 0;

  // Last rise of reg_ack
  real    ack_rise_time = 0.0;
  longint ack_rise_edges = 0;

  // Result frame held for a choice between outcomes
  bit           capture_results = 0;
  logic [255:0] captured [FRAME_BEATS];
  int           captured_beats = 0;

  // Bench random numbers
  function automatic int unsigned random_word();
    return $urandom();
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % int'(limit));
  endfunction

  function automatic logic [255:0] random_bits();
    logic [255:0] value = '0;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = random_word();
    end
    return value;
  endfunction

  // Error reporting

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= MAX_REPORTS) begin
      $display("ERROR %0.3f ns: %s", $realtime, text);
    end
    if (error_count == MAX_REPORTS) begin
      $display("ERROR further errors are counted but not printed");
    end
  endfunction

  task automatic finish_run();
    $display("%0d cases, %0d steps and %0d register reads checked, %0d steps timed", cases_checked, steps_checked,
             reads_checked, steps_timed);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else if (first_name != "") begin
      $display("BENCH FAIL: %0d errors in case %s and test %s", error_count, first_name, test_name);
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;

    // Stop the caller here, since the time step still completes
    wait (1'b0);
  endtask

  // Core clock from the period plusarg
  initial begin : core_clock
    wait (clocks_on);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Register clock at 10 ns with a phase of its own
  initial begin : register_clock
    wait (clocks_on);
    #3.3;
    forever begin
      #5.0;
      reg_clk = ~reg_clk;
    end
  end

  // Count clock edges
  always @(posedge clk) begin
    core_edges = core_edges + 1;
  end

  always @(posedge reg_clk) begin
    reg_edges = reg_edges + 1;
  end

  // Note when reg_ack rises
  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
    ack_rise_edges = core_edges;
  end

  // Count the core edges up to a time, from the first one at half a period
  function automatic longint edges_until(real time_ns);
    if (time_ns < period_ns / 2.0) begin
      return 0;
    end
    return longint'($floor((time_ns - period_ns / 2.0) / period_ns)) + 1;
  endfunction

  // Move a reset input between clock edges

  task automatic drive_core_reset(input logic level);
    rst_n = level;
    if (level) begin
      core_rise_edge = core_edges;
    end else begin
      core_fall_edge = core_edges;
      core_reset_epoch++;
    end
  endtask

  task automatic set_core_reset(input logic level);
    @(negedge clk);
    #(period_ns * 0.2);
    drive_core_reset(level);
  endtask

  task automatic set_reg_reset(input logic level);
    @(negedge reg_clk);
    #2.7;
    reg_rst_n = level;
    if (level) begin
      reg_rise_edge = reg_edges;
    end else begin
      reg_fall_edge = reg_edges;
    end
  endtask

  // Whether the coming clock edge may find the port logic in reset. The
  // synchronized reset takes up to three edges to act, and the ready outputs
  // rise at the third edge after release, so the fourth edge takes a beat.

  function automatic bit core_port_closed();
    longint coming = core_edges + 1;
    if (!rst_n) begin
      return coming - core_fall_edge >= 4;
    end
    return core_rise_edge > core_fall_edge && coming - core_rise_edge <= 2;
  endfunction

  function automatic bit reg_port_closed();
    longint coming = reg_edges + 1;
    if (!reg_rst_n) begin
      return coming - reg_fall_edge >= 4;
    end
    return reg_rise_edge > reg_fall_edge && coming - reg_rise_edge <= 2;
  endfunction

  // Wait for the sample point just ahead of the next core edge
  task automatic core_cycle();
    @(negedge clk);
    #(period_ns * 0.4);
  endtask

  // Pick the idle cycles ahead of a beat
  function automatic int pick_gap();
    if (long_gap_permille > 0 && random_below(1000) < long_gap_permille) begin
      return 40 + random_below(400);
    end
    if (gap_percent > 0 && random_below(100) < gap_percent) begin
      return 1 + random_below(gap_max);
    end
    return 0;
  endfunction

  // Query port driver
  initial begin : query_driver
    beat_t beat = '0;
    bit    busy = 0;
    int    gap = 0;
    wait (clocks_on);
    forever begin
      @(negedge clk);

      // Offer the next beat once its gap has passed
      if (!busy) begin
        if (gap > 0) begin
          gap--;
        end else if (query_queue.size() > 0 && query_accepted < query_limit) begin
          beat = query_queue.pop_front();
          busy = 1'b1;
        end
      end

      // Drive the beat, or an idle bus
      if (busy) begin
        q_valid = 1'b1;
        q_data = beat.op[255:0];
        q_last = beat.op[261];
      end else begin
        q_valid = 1'b0;
        if (idle_noise) begin
          q_data = random_bits();
          q_last = random_word() % 2 == 0;
        end
      end

      // Take the handshake just ahead of the edge
      #(period_ns * 0.4);
      if (busy && q_ready === 1'b1) begin
        busy = 1'b0;
        query_accepted++;
        progress++;
        if (first_query_edge_after_reset == 0) begin
          first_query_edge_after_reset = core_edges + 1;
        end
        if (beat.index != BENCH_BEAT) begin
          query_time[beat.index] = $realtime + period_ns * 0.1;
          query_done++;
        end
        gap = pick_gap();
      end
    end
  end

  // Append port driver
  initial begin : append_driver
    beat_t beat = '0;
    bit    busy = 0;
    int    gap = 0;
    wait (clocks_on);
    forever begin
      @(negedge clk);

      // Offer the next beat once its gap has passed
      if (!busy) begin
        if (gap > 0) begin
          gap--;
        end else if (append_queue.size() > 0) begin
          beat = append_queue.pop_front();
          busy = 1'b1;
        end
      end

      // Drive the beat, or an idle bus
      if (busy) begin
        kv_valid = 1'b1;
        kv_data = beat.op[255:0];
        kv_exp = beat.op[259:256];
        kv_prefill = beat.op[260];
        kv_last = beat.op[261];
      end else begin
        kv_valid = 1'b0;
        if (idle_noise) begin
          kv_data = random_bits();
          kv_exp = 4'(random_word() % 16);
          kv_prefill = random_word() % 2 == 0;
          kv_last = random_word() % 2 == 0;
        end
      end

      // Take the handshake just ahead of the edge
      #(period_ns * 0.4);
      if (busy && kv_ready === 1'b1) begin
        busy = 1'b0;
        append_accepted++;
        progress++;
        if (first_append_edge_after_reset == 0) begin
          first_append_edge_after_reset = core_edges + 1;
        end
        if (beat.index != BENCH_BEAT) begin
          append_done++;
          if (append_done % 2048 == 0) begin
            $display("%0.1f ns: case %s, %0d of %0d append beats accepted", $realtime, case_name, append_done,
                     append_total);
          end
        end
        gap = pick_gap();
      end
    end
  end

  // Compare one result beat with the expected one
  task automatic check_result_beat();
    logic [271:0] expected = '0;
    int frame = 0;
    int beat = 0;
    string values;
    frame = result_done / FRAME_BEATS;
    beat = result_done % FRAME_BEATS;

    // Catch a beat that no step owes
    if (result_done >= result_total) begin
      report_error($sformatf("unexpected result beat after the %0d expected ones: res_data %064h res_last %0b",
                             result_total, res_data, res_last));
      return;
    end
    expected = ops[result_ops[result_done]];

    // Check the frame position of res_last
    if (res_last !== (beat == FRAME_BEATS - 1)) begin
      report_error($sformatf("result frame %0d beat %0d: res_last %0b, expected it only on beat 31", frame, beat,
                             res_last));
    end else if (res_last !== expected[261]) begin
      report_error($sformatf("result frame %0d beat %0d: res_last %0b, the case expects %0b", frame, beat, res_last,
                             expected[261]));
    end

    // Compare the data and name the values that differ
    if (res_data !== expected[255:0]) begin
      values = "";
      for (int i = 0; i < 16; i++) begin
        if (res_data[16*i +: 16] !== expected[16*i +: 16]) begin
          values = {values, $sformatf(" v%0d=%04h(exp %04h)", i, res_data[16*i +: 16], expected[16*i +: 16])};
        end
      end
      report_error($sformatf("result frame %0d beat %0d mismatch: got %064h expected %064h;%s", frame, beat,
                             res_data, expected[255:0], values));
    end

    result_done++;
    progress++;

    // Report each finished step
    if (beat == FRAME_BEATS - 1) begin
      frame_end_time[frame] = $realtime + period_ns * 0.1;
      steps_checked++;
      $display("%0.1f ns: case %s, step %0d of %0d checked", $realtime, case_name, frame + 1, frame_total);
    end
  endtask

  // Keep one result beat for a run that judges the whole frame
  task automatic capture_result_beat();
    if (captured_beats >= FRAME_BEATS) begin
      report_error($sformatf("unexpected result beat after a whole frame: res_data %064h res_last %0b", res_data,
                             res_last));
      return;
    end
    if (res_last !== (captured_beats == FRAME_BEATS - 1)) begin
      report_error($sformatf("result beat %0d: res_last %0b, expected it only on beat 31", captured_beats, res_last));
    end
    captured[captured_beats] = res_data;
    captured_beats++;
    progress++;
  endtask

  // Result port monitor and back-pressure
  initial begin : result_monitor
    bit           held = 0;
    logic [255:0] held_data = '0;
    logic         held_last = '0;
    int           held_epoch = 0;
    int           stall = 0;
    wait (clocks_on);
    forever begin
      @(negedge clk);

      // Choose res_ready for this cycle
      if (drain_open) begin
        res_ready = 1'b1;
        stall = 0;
      end else if (stall > 0) begin
        res_ready = 1'b0;
        stall--;
      end else if (long_stalls && result_done % FRAME_BEATS == 5 + result_done / FRAME_BEATS % 20
                   && result_done / FRAME_BEATS != stalled_frame && result_done < result_total) begin
        stalled_frame = result_done / FRAME_BEATS;
        stall = (5000 + random_below(4000)) * word_cycles;
        res_ready = 1'b0;
        fork
          check_stalled_status(stalled_frame);
        join_none
        $display("%0.1f ns: result frame %0d held for %0d cycles from beat %0d", $realtime, stalled_frame, stall,
                 result_done % FRAME_BEATS);
      end else if (stall_percent > 0 && random_below(100) < stall_percent) begin
        stall = random_below(stall_max);
        res_ready = 1'b0;
      end else begin
        res_ready = 1'b1;
      end

      // Judge nothing before reset has acted
      #(period_ns * 0.4);
      if (core_edges < 4) begin
        continue;
      end

      // Check the held beat, unless a core reset came between
      if (held && held_epoch == core_reset_epoch && rst_n) begin
        if (res_valid !== 1'b1) begin
          report_error("res_valid fell while the beat was held by res_ready low");
        end else if (res_data !== held_data || res_last !== held_last) begin
          report_error($sformatf("res_data changed while held: was %064h, now %064h", held_data, res_data));
        end
      end
      held = res_valid === 1'b1 && res_ready === 1'b0;
      held_data = res_data;
      held_last = res_last;
      held_epoch = core_reset_epoch;

      // Check or keep the beat that moves at the coming edge
      if (res_valid === 1'b1 && res_ready === 1'b1) begin
        if (capture_results) begin
          capture_result_beat();
        end else begin
          check_result_beat();
        end
      end
    end
  end

  // Core port monitor
  initial begin : core_port_monitor
    wait (clocks_on);
    forever begin
      core_cycle();

      // Outputs are known once reset has acted
      if (core_edges + 1 >= 4) begin
        assert (!$isunknown(q_ready)) else $error("q_ready is unknown");
        assert (!$isunknown(kv_ready)) else $error("kv_ready is unknown");
        assert (!$isunknown(res_valid)) else $error("res_valid is unknown");
      end

      // No transfer while the port logic is in reset
      if (core_port_closed() && core_edges > 4) begin
        closed_cycles++;
        if (q_valid && kv_valid) begin
          closed_offered_cycles++;
        end
        if (q_ready !== 1'b0 || kv_ready !== 1'b0 || res_valid !== 1'b0) begin
          report_error($sformatf("core in reset at edge %0d after the reset edge: q_ready %0b kv_ready %0b res_valid %0b",
                                 rst_n ? core_edges + 1 - core_rise_edge : core_edges + 1 - core_fall_edge,
                                 q_ready, kv_ready, res_valid));
        end
      end
    end
  end

  // Register port monitor
  initial begin : register_monitor
    int          state = 0;
    bit          was_acked = 0;
    logic [31:0] acked_data = '0;
    logic        acked_err = '0;
    wait (clocks_on);
    forever begin
      @(negedge reg_clk);
      #4.0;

      // Outputs are known once reset has acted
      if (reg_edges + 1 >= 4) begin
        assert (!$isunknown(reg_ack)) else $error("reg_ack is unknown");
        assert (!$isunknown(reg_err)) else $error("reg_err is unknown");
      end

      // Hold the handshake low in reset
      if (!reg_rst_n || reg_port_closed()) begin
        if (reg_port_closed() && (reg_ack !== 1'b0 || reg_err !== 1'b0)) begin
          report_error($sformatf("register port in reset: reg_ack %0b reg_err %0b", reg_ack, reg_err));
        end
        state = 0;
        was_acked = 1'b0;
        continue;
      end

      // Follow the four phases
      case (state)
        0: begin
          if (reg_ack === 1'b1) begin
            report_error("reg_ack high without a request");
          end
          if (reg_req) begin
            state = 1;
          end
        end
        1: begin
          if (reg_ack === 1'b1) begin
            state = reg_req ? 2 : 3;
          end else if (!reg_req) begin
            state = 0;
          end
        end
        2: begin
          if (!reg_req) begin
            state = 3;
          end else if (reg_ack !== 1'b1) begin
            report_error("reg_ack fell while reg_req was still high");
            state = 1;
          end
        end
        default: begin
          if (reg_ack !== 1'b1) begin
            state = reg_req ? 1 : 0;
          end
        end
      endcase

      // Keep read data and error stable while acknowledged
      if (reg_ack === 1'b1 && was_acked && (reg_rdata !== acked_data || reg_err !== acked_err)) begin
        report_error("reg_rdata or reg_err changed while reg_ack was high");
      end
      was_acked = reg_ack === 1'b1;
      acked_data = reg_rdata;
      acked_err = reg_err;
    end
  end

  // Step timing at the ports
  // The schedule is fixed, so every step's events fall on exact clk edges,
  // counted from its start: the later of the fourth edge after its decode
  // append's last beat and the eighth edge after its query's last beat.
  bit     flush_written = 0;
  bit     clear_written = 0;
  longint step_start_queue [$];

  initial begin : step_timing_monitor
    int     append_beats = 0;
    bit     append_discarding = 0;
    bit     append_prefill = 0;
    int     query_beats = 0;
    bit     query_discarding = 0;
    longint append_edge = 0;
    longint query_edge = 0;
    longint start_edge = 0;
    longint score_end_edge = 0;
    longint edge_now = 0;
    longint expected = 0;
    int     phase = 0;
    bit     clear_held = 0;
    bit     drain_clear = 0;
    int     pass_cycles = 0;
    wait (clocks_on);
    forever begin
      core_cycle();
      edge_now = core_edges + 1;
      pass_cycles = PASS_WORDS * word_cycles;

      // Forget everything that a core reset discards
      if (!rst_n || core_port_closed()) begin
        append_beats = 0;
        append_discarding = 1'b0;
        query_beats = 0;
        query_discarding = 1'b0;
        append_edge = 0;
        query_edge = 0;
        phase = 0;
        clear_held = 1'b0;
        flush_written = 1'b0;
        clear_written = 1'b0;
        step_start_queue.delete();
        continue;
      end

      // Apply register commands: FLUSH first, then CLEAR
      if (flush_written) begin
        flush_written = 1'b0;
        query_edge = 0;
        query_beats = 0;
        query_discarding = 1'b0;
        append_edge = 0;
      end
      if (clear_written) begin
        clear_written = 1'b0;
        clear_held = phase != 0 || append_edge != 0;
      end

      // Follow the query frames
      if (q_valid === 1'b1 && q_ready === 1'b1) begin
        if (q_last) begin
          if (!query_discarding && query_beats == FRAME_BEATS - 1) begin
            query_edge = edge_now;
          end
          query_beats = 0;
          query_discarding = 1'b0;
        end else if (query_discarding || query_beats == FRAME_BEATS - 1) begin
          query_discarding = 1'b1;
        end else begin
          query_beats++;
        end
      end

      // Follow the append frames
      if (kv_valid === 1'b1 && kv_ready === 1'b1) begin
        if (append_beats == 0 && !append_discarding) begin
          append_prefill = kv_prefill;
        end
        if (kv_last) begin
          if (!append_discarding && append_beats == APPEND_BEATS - 1 && !append_prefill) begin
            append_edge = edge_now;
          end
          append_beats = 0;
          append_discarding = 1'b0;
        end else if (append_discarding || append_beats == APPEND_BEATS - 1) begin
          append_discarding = 1'b1;
        end else begin
          append_beats++;
        end
      end

      // Pair a query with a decode append
      if (phase == 0 && append_edge != 0 && query_edge != 0) begin
        start_edge = append_edge + START_AFTER_APPEND;
        if (query_edge + START_AFTER_QUERY > start_edge) begin
          start_edge = query_edge + START_AFTER_QUERY;
        end
        append_edge = 0;
        query_edge = 0;
        step_start_queue.push_back(start_edge);
        phase = 1;
      end

      // End of the score pass: q_ready rises
      expected = start_edge + pass_cycles + QUERY_OPEN_AFTER;
      if (phase == 1 && edge_now > start_edge && q_ready === 1'b1) begin
        if (edge_now != expected) begin
          report_error($sformatf("step due to start at clk edge %0d: q_ready rose for edge %0d, expected %0d", start_edge,
                                 edge_now, expected));
        end
        score_end_edge = edge_now;
        drain_clear = step_start_queue.size() == 1;
        phase = 2;
      end else if (phase == 1 && edge_now > expected) begin
        report_error($sformatf("step due to start at clk edge %0d: q_ready still low at edge %0d", start_edge, edge_now));
        phase = 2;
      end

      // End of the step: kv_ready rises, a cycle later when it applies a clear
      expected = start_edge + 2 * pass_cycles + APPEND_OPEN_AFTER + int'(clear_held);
      if (phase == 2 && edge_now > score_end_edge && kv_ready === 1'b1) begin
        if (drain_clear && edge_now != expected) begin
          report_error($sformatf("step due to start at clk edge %0d: kv_ready rose for edge %0d, expected %0d", start_edge,
                                 edge_now, expected));
        end else if (edge_now < expected) begin
          report_error($sformatf("step due to start at clk edge %0d: kv_ready rose for edge %0d, before edge %0d",
                                 start_edge, edge_now, expected));
        end
        clear_held = 1'b0;
        steps_timed++;
        phase = 0;
      end else if (phase == 2 && drain_clear && edge_now > expected) begin
        report_error($sformatf("step due to start at clk edge %0d: kv_ready still low at edge %0d", start_edge, edge_now));
        clear_held = 1'b0;
        phase = 0;
      end

      // Last result beat of the oldest step, exact while res_ready stays high
      if (res_valid === 1'b1 && res_ready === 1'b1 && res_last === 1'b1 && step_start_queue.size() > 0) begin
        expected = step_start_queue.pop_front() + 2 * pass_cycles + RESULT_LAST_AFTER;
        if (test_name == "workload" && edge_now != expected) begin
          report_error($sformatf("last result beat at clk edge %0d, expected %0d", edge_now, expected));
        end
      end
    end
  end

  // Watchdog on progress at the ports
  initial begin : watchdog
    longint seen = 0;
    int     idle = 0;
    wait (clocks_on);
    forever begin
      @(negedge clk);
      if (progress != seen) begin
        seen = progress;
        idle = 0;
      end else begin
        idle++;
      end
      if (idle > WATCHDOG_CYCLES) begin
        report_error($sformatf("watchdog: nothing moved for %0d cycles in case %s", WATCHDOG_CYCLES, case_name));
        $display("  append %0d/%0d query %0d/%0d result beats %0d/%0d register steps %0d/%0d", append_done,
                 append_total, query_done, query_total, result_done, result_total, sync_done, sync_total);
        $display("  q_valid %0b q_ready %0b kv_valid %0b kv_ready %0b res_valid %0b res_ready %0b reg_req %0b reg_ack %0b",
                 q_valid, q_ready, kv_valid, kv_ready, res_valid, res_ready, reg_req, reg_ack);
        finish_run();
      end
    end
  end

  // Register port access

  task automatic reg_acquire();
    forever begin
      wait (!reg_busy);
      if (!reg_busy) begin
        reg_busy = 1'b1;
        break;
      end
    end
  endtask

  task automatic reg_release();
    reg_busy = 1'b0;
  endtask

  // Raise a request now and wait for its acknowledge
  task automatic reg_request(input bit write, input logic [5:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output bit error_flag, output bit timed_out);
    int waited = 0;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    timed_out = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      timed_out = 1'b1;
    end
    read_data = reg_rdata;
    error_flag = reg_err;
  endtask

  // Lower the request and wait for the acknowledge to fall
  task automatic reg_finish();
    int waited = 0;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack === 1'b1 && waited < REG_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack === 1'b1) begin
      report_error("reg_ack stayed high after reg_req fell");
    end

    // Scramble the idle bus
    if (idle_noise) begin
      reg_we = random_word() % 2 == 0;
      reg_addr = 6'(random_word() % 64);
      reg_wdata = random_word();
    end
  endtask

  task automatic reg_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error_flag);
    bit timed_out = 0;
    @(negedge reg_clk);
    reg_request(write, address, data, read_data, error_flag, timed_out);
    if (timed_out) begin
      report_error($sformatf("no reg_ack within %0d reg_clk cycles for %s of address %02h", REG_TIMEOUT,
                             write ? "a write" : "a read", address));
    end
    reg_finish();
  endtask

  task automatic reg_read(input logic [5:0] address, output logic [31:0] value);
    bit error_flag = 0;
    reg_acquire();
    reg_access(1'b0, address, 32'h0, value, error_flag);
    reg_release();
    if (error_flag) begin
      report_error($sformatf("read of address %02h ended with reg_err", address));
    end
  endtask

  task automatic reg_write(input logic [5:0] address, input logic [31:0] value);
    logic [31:0] ignored = '0;
    bit error_flag = 0;
    reg_acquire();
    reg_access(1'b1, address, value, ignored, error_flag);
    reg_release();
    if (error_flag) begin
      report_error($sformatf("write of %08h to address %02h ended with reg_err", value, address));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
  endtask

  // Stimulus loading

  task automatic load_case(input string name);
    string path;
    int    blocking = 0;
    logic [7:0] kind = '0;
    case_name = name;
    path = {"tests/cases/", name, "/stim.hex"};
    // Read the operations
    for (int i = 0; i < MAX_OPS; i++) begin
      ops[i] = '0;
    end
    $readmemh(path, ops);

    // Split them into port streams and register steps
    append_total = 0;
    query_total = 0;
    result_total = 0;
    sync_total = 0;
    blocking = 0;
    for (int i = 0; i < MAX_OPS; i++) begin
      kind = ops[i][271:264];
      if (kind == KIND_END) begin
        break;
      end
      case (kind)
        KIND_APPEND: begin
          append_ops[append_total] = i;
          append_gate[append_total] = sync_total;
          append_total++;
        end
        KIND_QUERY: begin
          query_ops[query_total] = i;
          query_gate[query_total] = sync_total;
          query_segment[query_total] = blocking;
          query_total++;
        end
        KIND_RESULT: begin
          if (result_total % FRAME_BEATS == 0) begin
            frame_segment[result_total / FRAME_BEATS] = blocking;
            frame_need_append[result_total / FRAME_BEATS] = append_total;
            frame_need_query[result_total / FRAME_BEATS] = query_total;
          end
          result_ops[result_total] = i;
          result_total++;
        end
        KIND_REG_WRITE, KIND_REG_READ, KIND_BARRIER, KIND_WRITE_LIVE: begin
          sync_ops[sync_total] = i;
          sync_need_append[sync_total] = append_total;
          sync_need_query[sync_total] = query_total;
          sync_need_result[sync_total] = result_total;
          sync_total++;
          if (kind != KIND_WRITE_LIVE) begin
            blocking++;
          end
        end
        default: begin
          report_error($sformatf("%s line %0d: unknown operation kind %02h", path, i + 1, kind));
        end
      endcase
    end
    if (append_total + query_total + sync_total == 0) begin
      report_error({path, " is missing or holds no operation"});
      finish_run();
    end
    if (result_total % FRAME_BEATS != 0) begin
      report_error($sformatf("%s holds %0d result beats, not whole frames", path, result_total));
    end
    frame_total = result_total / FRAME_BEATS;

    // Start the counters
    append_done = 0;
    query_done = 0;
    result_done = 0;
    sync_done = 0;
    stalled_frame = -1;
    case_finished = 1'b0;
    $display("%0.1f ns: case %s: %0d append beats, %0d query beats, %0d result frames, %0d register steps",
             $realtime, name, append_total, query_total, frame_total, sync_total);
  endtask

  // Feed the port queues in file order, behind the register steps

  task automatic feed_appends();
    for (int i = 0; i < append_total; i++) begin
      wait (sync_done >= append_gate[i]);
      append_queue.push_back('{op: ops[append_ops[i]], index: i});
    end
  endtask

  task automatic feed_queries();
    for (int i = 0; i < query_total; i++) begin
      wait (sync_done >= query_gate[i]);
      query_queue.push_back('{op: ops[query_ops[i]], index: i});
    end
  endtask

  // Wait for earlier beats and results, then for an idle engine
  task automatic wait_barrier(input int step);
    logic [31:0] status = '0;
    wait (append_done >= sync_need_append[step] && query_done >= sync_need_query[step]
          && result_done >= sync_need_result[step]);
    do begin
      read_status(status);
    end while (status[0] || status[4]);
  endtask

  // Wait until the step that the earlier frames start is past its score pass
  task automatic wait_live(input int step);
    logic [31:0] status = '0;
    wait (append_done >= sync_need_append[step] && query_done >= sync_need_query[step]);
    repeat (8) begin
      core_cycle();
    end
    do begin
      core_cycle();
    end while (q_ready !== 1'b1);
    do begin
      read_status(status);
    end while (!status[0]);
  endtask

  task automatic process_syncs();
    logic [271:0] op = '0;
    logic [7:0]   kind = '0;
    logic [31:0]  value = '0;
    for (int step = 0; step < sync_total; step++) begin
      op = ops[sync_ops[step]];
      kind = op[271:264];
      if (kind == KIND_WRITE_LIVE) begin
        wait_live(step);
      end else begin
        wait_barrier(step);
      end
      case (kind)
        KIND_REG_WRITE, KIND_WRITE_LIVE: begin
          reg_write(op[37:32], op[31:0]);
          if (op[37:32] == ADDR_CONTROL) begin
            flush_written = op[1];
            clear_written = op[0];
          end
        end
        KIND_REG_READ: begin
          reg_read(op[37:32], value);
          if (!op[256] && value !== op[31:0]) begin
            report_error($sformatf("register read at line %0d, address %02h: got %08h expected %08h",
                                   sync_ops[step] + 1, op[37:32], value, op[31:0]));
          end
          reads_checked++;
        end
        default: begin
        end
      endcase
      sync_done++;
      progress++;
    end
  endtask

  // Play the loaded case to its end
  task automatic play_case();
    fork
      feed_appends();
      feed_queries();
      process_syncs();
    join
    wait (append_done == append_total && query_done == query_total && result_done == result_total);

    // Open the result port to catch a surplus beat
    drain_open = 1'b1;
    repeat (300) begin
      core_cycle();
    end
    drain_open = 1'b0;
    case_finished = 1'b1;
    cases_checked++;
    $display("%0.1f ns: case %s finished, %0d steps checked", $realtime, case_name, frame_total);
  endtask

  // Check the status while a result frame is held at the port
  task automatic check_stalled_status(input int frame);
    logic [31:0] status = '0;
    bit          next_ready = 0;
    repeat (3000 * word_cycles) begin
      core_cycle();
    end
    next_ready = frame + 1 < frame_total && frame_segment[frame + 1] == frame_segment[frame]
                 && append_done >= frame_need_append[frame + 1] && query_done >= frame_need_query[frame + 1];
    read_status(status);
    $display("%0.1f ns: STATUS %08h while result frame %0d is held", $realtime, status, frame);
    if (!status[4]) begin
      report_error($sformatf("STATUS[4] (result draining) is 0 while result frame %0d is held", frame));
    end
    if (next_ready && !status[0]) begin
      report_error($sformatf("STATUS[0] is 0: the step after frame %0d did not start while the result port was held",
                             frame));
    end
  endtask

  // Bench traffic that no case owns

  function automatic logic [255:0] random_query_word();
    logic [255:0] word = '0;
    for (int i = 0; i < 16; i++) begin
      word[16*i +: 16] = {random_word() % 2 == 0, 8'(120 + random_below(14)), 7'(random_below(128))};
    end
    return word;
  endfunction

  task automatic push_bench_append(input bit prefill);
    logic [271:0] op = '0;
    for (int beat = 0; beat < APPEND_BEATS; beat++) begin
      op = '0;
      op[255:0] = random_bits();
      op[259:256] = 4'(4 + random_below(8));
      op[260] = prefill;
      op[261] = beat == APPEND_BEATS - 1;
      append_queue.push_back('{op: op, index: BENCH_BEAT});
    end
  endtask

  task automatic push_bench_query(input int beats, input bit last);
    logic [271:0] op = '0;
    for (int beat = 0; beat < beats; beat++) begin
      op = '0;
      op[255:0] = random_query_word();
      op[261] = last && beat == beats - 1;
      query_queue.push_back('{op: op, index: BENCH_BEAT});
    end
  endtask

  // Identity and size checks at the start of every run
  task automatic check_identity();
    logic [31:0] value = '0;
    reg_read(ADDR_ID, value);
    if (value !== ID_VALUE) begin
      report_error($sformatf("ID reads %08h, expected %08h", value, ID_VALUE));
    end
    reg_read(ADDR_PARAM, value);
    lanes = int'(value[7:0]);
    if (value[15:8] != 8'd4 || value[31:16] != 16'd512 || (lanes != 8 && lanes != 16)) begin
      report_error($sformatf("PARAM reads %08h: expected 8 or 16 lanes, 4 banks, 512 tokens", value));
    end
    word_cycles = lanes == 8 ? 2 : 1;
    reg_read(ADDR_SCALE, value);
    if (value !== SCALE_RESET) begin
      report_error($sformatf("SCALE reads %08h after reset, expected %08h", value, SCALE_RESET));
    end

    // Walk both levels through every SCALE bit, then restore it
    for (int pattern = 0; pattern < 2; pattern++) begin
      reg_write(ADDR_SCALE, pattern == 0 ? 32'h55555555 : 32'hAAAAAAAA);
      reg_read(ADDR_SCALE, value);
      if (value !== (pattern == 0 ? 32'h55555555 : 32'h2AAAAAAA)) begin
        report_error($sformatf("SCALE reads %08h after a write of %08h", value,
                               pattern == 0 ? 32'h55555555 : 32'hAAAAAAAA));
      end
    end
    reg_write(ADDR_SCALE, SCALE_RESET);
    $display("%0.1f ns: ID, PARAM and SCALE checked, %0d lanes", $realtime, lanes);
  endtask

  // Release both resets at unrelated times
  task automatic release_resets();
    #43.1;
    set_reg_reset(1'b1);
    #20.0;
    set_core_reset(1'b1);
    repeat (10) begin
      core_cycle();
    end
  endtask

  // Reset both domains between two cases
  task automatic reset_both_domains();
    // Catch beats that the finished case left behind
    if (append_queue.size() != 0 || query_queue.size() != 0) begin
      report_error($sformatf("case %s left %0d append and %0d query beats unsent", case_name, append_queue.size(),
                             query_queue.size()));
    end

    // Assert both resets with the register port idle
    reg_acquire();
    set_reg_reset(1'b0);
    set_core_reset(1'b0);
    release_resets();
    reg_release();
    $display("%0.1f ns: reg_rst_n held low for %0d reg_clk cycles and rst_n for %0d clk cycles", $realtime,
             reg_rise_edge - reg_fall_edge, core_rise_edge - core_fall_edge);

    // Restart the counts that span the bench's own traffic
    append_accepted = 0;
    query_accepted = 0;
    query_limit = NO_LIMIT;
    first_query_edge_after_reset = 0;
    first_append_edge_after_reset = 0;
    closed_cycles = 0;
    closed_offered_cycles = 0;
    check_identity();
  endtask

  // Throughput figures of the workload
  task automatic report_workload_figures();
    real total = 0.0;
    int  intervals = 0;
    int  dependent = 0;
    int  first_query = 0;
    int  interval = 0;
    int  latency = 0;
    total = 0.0;
    intervals = 0;

    // Average the back-to-back step intervals, each of which is exact
    for (int frame = 1; frame < frame_total; frame++) begin
      if (frame_segment[frame] == frame_segment[frame - 1]) begin
        interval = $rtoi((frame_end_time[frame] - frame_end_time[frame - 1]) / period_ns + 0.5);
        if (interval != 2 * PASS_WORDS * word_cycles + WINDOW_STEP_EXTRA) begin
          report_error($sformatf("steps %0d and %0d: %0d cycles between their last result beats, expected %0d", frame,
                                 frame + 1, interval, 2 * PASS_WORDS * word_cycles + WINDOW_STEP_EXTRA));
        end
        total += frame_end_time[frame] - frame_end_time[frame - 1];
        intervals++;
      end
    end
    if (intervals == 0) begin
      report_error("the workload has no back-to-back steps to time");
    end else begin
      $display("FIGURE step_cycles %0.1f", total / intervals / period_ns);
    end
    $display("FIGURE lanes %0d", lanes);

    // Time the first step after the last barrier
    dependent = -1;
    for (int frame = 1; frame < frame_total; frame++) begin
      if (frame_segment[frame] != frame_segment[frame - 1]) begin
        dependent = frame;
      end
    end
    first_query = -1;
    for (int beat = 0; beat < query_total && dependent >= 0; beat++) begin
      if (query_segment[beat] == frame_segment[dependent]) begin
        first_query = beat;
        break;
      end
    end
    if (first_query < 0) begin
      report_error("the workload has no dependent step after a barrier to time");
    end else begin
      latency = $rtoi((frame_end_time[dependent] - query_time[first_query]) / period_ns + 0.5);
      $display("FIGURE step_latency_cycles %0d", latency);
      if (latency != 2 * PASS_WORDS * word_cycles + DEPENDENT_EXTRA) begin
        report_error($sformatf("dependent step took %0d cycles from its first query beat, expected %0d", latency,
                               2 * PASS_WORDS * word_cycles + DEPENDENT_EXTRA));
      end
    end
  endtask

  // Core reset in mid-traffic
  task automatic run_core_reset();
    logic [31:0] value = '0;
    bit          error_flag = 0;
    bit          timed_out = 0;
    int          remnant = 0;
    int          head = 0;
    longint      release_edge = 0;
    real         release_time = 0.0;

    // Find the rest of the interrupted query frame in the post-reset case
    load_case("post_reset");
    remnant = 0;
    for (int beat = 0; beat < query_total; beat++) begin
      if (query_gate[beat] != 0) begin
        break;
      end
      remnant++;
      if (ops[query_ops[beat]][261]) begin
        break;
      end
    end
    if (remnant < 1 || remnant >= FRAME_BEATS || !ops[query_ops[remnant - 1]][261]) begin
      report_error("the post_reset case does not begin with the rest of an interrupted query frame");
      finish_run();
    end
    head = FRAME_BEATS - remnant;

    // Let the first append frame wait at the port before the reset. The
    // case puts it behind a register read that it does not change.
    if (append_total < APPEND_BEATS || !ops[append_ops[APPEND_BEATS - 1]][261]) begin
      report_error("the post_reset case has no append frame to hold at the port");
      finish_run();
    end
    for (int beat = 0; beat < APPEND_BEATS; beat++) begin
      append_gate[beat] = 0;
    end

    // Give SCALE a value that the reset must undo
    reg_write(ADDR_SCALE, 32'h3C000000);

    // Start a step with bench traffic
    push_bench_append(1'b0);
    push_bench_query(FRAME_BEATS, 1'b1);
    wait (append_accepted == APPEND_BEATS && query_accepted == FRAME_BEATS);
    do begin
      read_status(value);
    end while (!value[0]);
    $display("%0.1f ns: step running, next query offered", $realtime);

    // Let the next query frame in up to the reset point
    query_limit = FRAME_BEATS + head;
    push_bench_query(head, 1'b0);
    fork
      play_case();
    join_none
    wait (query_accepted == query_limit);
    repeat (20) begin
      core_cycle();
    end
    if (kv_valid !== 1'b1 || kv_ready !== 1'b0 || append_accepted != APPEND_BEATS) begin
      report_error("the next append frame is not waiting at the port before the reset");
    end
    $display("%0.1f ns: %0d beats of the next query accepted, append waiting; core reset follows", $realtime, head);

    // Reset the core in the middle of a register read
    closed_cycles = 0;
    closed_offered_cycles = 0;
    reg_acquire();
    @(negedge reg_clk);
    fork
      reg_request(1'b0, ADDR_ID, 32'h0, value, error_flag, timed_out);
      set_core_reset(1'b0);
    join
    if (timed_out || !error_flag || value !== 32'h0) begin
      report_error($sformatf("read overlapping the core reset: timed out %0b, reg_err %0b, data %08h; expected reg_err 1 and 0",
                             timed_out, error_flag, value));
    end
    reg_finish();

    // Offer the rest of the query frame while the core is in reset
    wait (core_edges >= core_fall_edge + 4);
    query_limit = NO_LIMIT;

    // Write during the reset
    @(negedge reg_clk);
    reg_request(1'b1, ADDR_SCALE, 32'h3D000000, value, error_flag, timed_out);
    if (timed_out || !error_flag) begin
      report_error($sformatf("write overlapping the core reset: timed out %0b, reg_err %0b; expected reg_err 1",
                             timed_out, error_flag));
    end
    reg_finish();
    if (rst_n !== 1'b0) begin
      report_error("the register accesses did not both end inside the core reset");
    end
    $display("%0.1f ns: core reset held for %0d cycles, releasing", $realtime, core_edges - core_fall_edge);

    // Release, with a register access and input beats in the first cycle
    first_query_edge_after_reset = 0;
    first_append_edge_after_reset = 0;
    set_core_reset(1'b1);
    release_edge = core_edges;
    release_time = $realtime;
    reg_request(1'b0, ADDR_ID, 32'h0, value, error_flag, timed_out);
    if (timed_out) begin
      report_error("no reg_ack for the read in the first reg_clk cycle after the core reset");
    end else if (error_flag ? value !== 32'h0 : value !== ID_VALUE) begin
      report_error($sformatf("read in the first cycle after the core reset: reg_err %0b data %08h", error_flag, value));
    end
    $display("%0.1f ns: read in the first reg_clk cycle after release: reg_err %0b, data %08h", $realtime,
             error_flag, value);
    reg_finish();

    // Check that the dropped write was not performed
    reg_access(1'b0, ADDR_SCALE, 32'h0, value, error_flag);
    if (error_flag || value !== SCALE_RESET) begin
      report_error($sformatf("SCALE after the core reset: reg_err %0b data %08h, expected %08h", error_flag, value,
                             SCALE_RESET));
    end
    reg_release();

    // Check where the sources resumed
    wait (first_query_edge_after_reset != 0 && first_append_edge_after_reset != 0);
    $display("%0.1f ns: rst_n rose at %0.3f ns; first beats taken at clk edge %0d (query) and %0d (append) after it",
             $realtime, release_time, first_query_edge_after_reset - release_edge,
             first_append_edge_after_reset - release_edge);
    if (first_query_edge_after_reset - release_edge != 4 || first_append_edge_after_reset - release_edge != 4) begin
      report_error($sformatf("with valid high throughout, the ports first took a beat at clk edge %0d (q) and %0d (kv) after rst_n rose, not at the fourth",
                             first_query_edge_after_reset - release_edge, first_append_edge_after_reset - release_edge));
    end
    $display("%0.1f ns: %0d core cycles checked with the ports closed, %0d of them with q_valid and kv_valid high",
             $realtime, closed_cycles, closed_offered_cycles);
    wait (case_finished);
  endtask

  // Register-domain resets while a step runs
  task automatic disturb_register_domain();
    logic [31:0] value = '0;
    bit          error_flag = 0;
    bit          timed_out = 0;

    // Wait for a step to run
    do begin
      repeat (40) begin
        core_cycle();
      end
      read_status(value);
    end while (!value[0]);
    repeat (1500) begin
      core_cycle();
    end
    reg_acquire();

    // Reset the register domain while it acknowledges a read
    $display("%0.1f ns: register-domain reset with reg_ack high", $realtime);
    @(negedge reg_clk);
    reg_request(1'b0, ADDR_ID, 32'h0, value, error_flag, timed_out);
    if (timed_out || error_flag || value !== ID_VALUE) begin
      report_error($sformatf("read before the register reset: timed out %0b, reg_err %0b, data %08h", timed_out,
                             error_flag, value));
    end
    set_reg_reset(1'b0);
    repeat (5) begin
      @(negedge reg_clk);
    end
    if (reg_ack !== 1'b0 || reg_err !== 1'b0) begin
      report_error($sformatf("reg_ack %0b reg_err %0b five reg_clk cycles into the register reset", reg_ack, reg_err));
    end
    reg_req = 1'b0;
    set_reg_reset(1'b1);

    // Start a read in the first reg_clk cycle after the release
    reg_request(1'b0, ADDR_PARAM, 32'h0, value, error_flag, timed_out);
    if (timed_out || error_flag || value[7:0] != 8'(lanes)) begin
      report_error($sformatf("read in the first cycle after the register reset: timed out %0b, reg_err %0b, data %08h",
                             timed_out, error_flag, value));
    end
    reg_finish();

    // Reset it again with a read in flight; the master keeps its request
    $display("%0.1f ns: register-domain reset with a read in flight", $realtime);
    @(negedge reg_clk);
    fork
      reg_request(1'b0, ADDR_ID, 32'h0, value, error_flag, timed_out);
      begin
        set_reg_reset(1'b0);
        repeat (4) begin
          @(negedge reg_clk);
        end
        set_reg_reset(1'b1);
      end
    join
    if (timed_out || error_flag || value !== ID_VALUE) begin
      report_error($sformatf("read held across the register reset: timed out %0b, reg_err %0b, data %08h", timed_out,
                             error_flag, value));
    end
    reg_finish();

    // Check that the step still runs
    reg_access(1'b0, ADDR_STATUS, 32'h0, value, error_flag);
    reg_release();
    if (error_flag || !value[0]) begin
      report_error($sformatf("STATUS %08h after the register resets: the step is no longer running", value));
    end
    $display("%0.1f ns: register port back, STATUS %08h", $realtime, value);
  endtask

  // Core reset swept across a register read
  localparam logic [31:0] SWEEP_SCALE    = 32'h3C012345;
  localparam real         REG_PERIOD_NS  = 10.0;
  localparam real         RESET_HOLD_NS  = 35.0;
  localparam real         FIRST_FALL_NS  = -10.0;
  localparam real         LAST_FALL_NS   = 10.0;
  localparam int          MAX_POINTS     = 120;

  task automatic run_reset_read();
    logic [31:0] value = '0;
    bit          error_flag = 0;
    bit          timed_out = 0;
    real         request_time = 0.0;
    real         fall_time = 0.0;
    real         ack_time = 0.0;
    real         offset = FIRST_FALL_NS;
    logic [31:0] read_value = '0;
    bit          read_error = 0;
    int          points = 0;
    int          failures = 0;
    string       fault;

    do begin
      fault = "";

      // Give SCALE a value that the reset must undo
      reg_write(ADDR_SCALE, SWEEP_SCALE);

      // Raise the read at a reg_clk fall and pull rst_n low at the offset
      reg_acquire();
      @(negedge reg_clk);
      request_time = $realtime + REG_PERIOD_NS;
      fall_time = request_time + offset;
      fork
        begin
          @(negedge reg_clk);
          reg_request(1'b0, ADDR_SCALE, 32'h0, value, error_flag, timed_out);
          ack_time = ack_rise_time;
          reg_finish();
        end
        begin
          #(fall_time - $realtime);
          drive_core_reset(1'b0);
          #(RESET_HOLD_NS);
          drive_core_reset(1'b1);
        end
      join
      reg_release();

      // Judge the read
      read_value = value;
      read_error = error_flag;
      if (timed_out) begin
        fault = "no reg_ack";
      end else if (error_flag && value !== 32'h0) begin
        fault = "reg_err with data other than 0";
      end else if (!error_flag && value !== SWEEP_SCALE) begin
        fault = "data that SCALE did not hold, without reg_err";
      end else if (!error_flag && ack_time - fall_time >= 2.0 * REG_PERIOD_NS) begin
        fault = "no reg_err, though rst_n fell two reg_clk cycles or more before reg_ack";
      end

      // Check that the engine works again
      repeat (3) begin
        @(negedge reg_clk);
      end
      reg_acquire();
      reg_access(1'b0, ADDR_SCALE, 32'h0, value, error_flag);
      reg_release();
      if (fault == "" && (error_flag || value !== SCALE_RESET)) begin
        fault = $sformatf("SCALE reads %08h with reg_err %0b after the reset", value, error_flag);
      end
      core_cycle();
      if (fault == "" && (q_ready !== 1'b1 || kv_ready !== 1'b1)) begin
        fault = "q_ready or kv_ready low after the reset";
      end

      // Report the point
      points++;
      $display("%0.1f ns: reset_read point %0d: rst_n fell at t0 %s%0.2f ns, reg_ack at t0 + %0.2f ns, reg_err %0b, data %08h, %s",
               $realtime, points, offset < 0.0 ? "- " : "+ ", offset < 0.0 ? -offset : offset,
               ack_time - request_time, read_error, read_value, fault == "" ? "pass" : {"FAIL: ", fault});
      if (fault != "") begin
        failures++;
        error_count++;
      end
      offset += period_ns;
    end while (fall_time < ack_time + LAST_FALL_NS && points < MAX_POINTS);

    if (points == MAX_POINTS) begin
      report_error("the reset sweep never passed reg_ack");
    end
    reads_checked += 2 * points;
    $display("%0.1f ns: reset_read: %0d of %0d points failed", $realtime, failures, points);
  endtask

  // CLEAR swept across the start of a prefill frame
  // Every point runs a full step, so the sweep takes each edge only near the
  // edge where kv_ready falls for the pending clear, which a first write
  // without a frame finds, and every twelfth edge elsewhere.
  localparam int FIRST_START_EDGE = -3;
  localparam int LAST_START_EDGE  = 3;
  localparam int RACE_SYNCS       = 8;
  localparam int DENSE_BEFORE     = 4;
  localparam int DENSE_AFTER      = 1;
  localparam int SPARSE_STEP      = 12;

  task automatic push_case_beats(input int indices [$]);
    foreach (indices[i]) begin
      append_queue.push_back('{op: ops[indices[i]], index: BENCH_BEAT});
    end
  endtask

  // Name an edge by its distance from the first edge after reg_req rose
  function automatic string relative_edge(input longint edges);
    return edges < 0 ? $sformatf("R - %0d", -edges) : $sformatf("R + %0d", edges);
  endfunction

  function automatic bit captured_frame_is(input int frame);
    for (int beat = 0; beat < FRAME_BEATS; beat++) begin
      if (captured[beat] !== ops[result_ops[FRAME_BEATS * frame + beat]][255:0]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_idle();
    logic [31:0] status = '0;
    do begin
      read_status(status);
    end while (status[0] || status[4]);
  endtask

  task automatic clear_command();
    reg_write(ADDR_CONTROL, 32'h1);
    clear_written = 1'b1;
  endtask

  task automatic sweep_clear(input int state);
    int          first_sync = RACE_SYNCS * state;
    int          stored [$];
    int          frame [$];
    int          decode [$];
    int          query [$];
    logic [31:0] stored_fill = '0;
    logic [31:0] kept_fill = '0;
    logic [31:0] cleared_fill = '0;
    logic [31:0] value = '0;
    logic [31:0] ignored = '0;
    bit          error_flag = 0;
    bit          timed_out = 0;
    bit          write_failed = 0;
    bit          kept = 0;
    bit          cleared = 0;
    int          accepted = 0;
    int          offset = FIRST_START_EDGE;
    int          points = 0;
    int          failures = 0;
    longint      request_edge = 0;
    longint      start_edge = 0;
    longint      ack_edge = 0;
    longint      ready_fall = 0;
    string       name;
    string       outcome;
    string       fault;

    // Take this state's frames and expected values from the case
    for (int i = 0; i < append_total; i++) begin
      if (append_gate[i] == first_sync + 1) begin
        stored.push_back(append_ops[i]);
      end else if (append_gate[i] == first_sync + 3) begin
        if (frame.size() < APPEND_BEATS) begin
          frame.push_back(append_ops[i]);
        end else begin
          decode.push_back(append_ops[i]);
        end
      end
    end
    for (int i = 0; i < query_total; i++) begin
      if (query_gate[i] == first_sync + 3) begin
        query.push_back(query_ops[i]);
      end
    end
    for (int step = first_sync; step < first_sync + RACE_SYNCS; step += 2) begin
      if (ops[sync_ops[step]][271:264] != KIND_REG_WRITE || ops[sync_ops[step]][37:0] != {ADDR_CONTROL, 32'h1}
          || ops[sync_ops[step + 1]][271:264] != KIND_REG_READ || ops[sync_ops[step + 1]][37:32] != ADDR_FILL) begin
        report_error($sformatf("case clear_race: register steps %0d and %0d are not CLEAR and a FILL read", step,
                               step + 1));
        finish_run();
      end
    end
    if (stored.size() == 0 || stored.size() % APPEND_BEATS != 0 || decode.size() != APPEND_BEATS
        || query.size() != FRAME_BEATS || !ops[frame[0]][260] || ops[decode[0]][260]) begin
      report_error($sformatf("case clear_race: state %0d does not hold whole starting tokens, a prefill frame, a decode append and a query",
                             state));
      finish_run();
    end
    stored_fill = ops[sync_ops[first_sync + 1]][31:0];
    kept_fill = ops[sync_ops[first_sync + 3]][31:0];
    cleared_fill = ops[sync_ops[first_sync + 7]][31:0];
    name = $sformatf("%0d sinks, %0d window tokens", stored_fill[20:16], stored_fill[9:0]);
    $display("%0.1f ns: clear_race from %s", $realtime, name);

    // Find the edge where kv_ready falls after a CLEAR write with no frame
    wait_idle();
    reg_acquire();
    @(negedge reg_clk);
    request_edge = edges_until($realtime + REG_PERIOD_NS) + 1;
    fork
      begin
        @(negedge reg_clk);
        reg_request(1'b1, ADDR_CONTROL, 32'h1, ignored, error_flag, timed_out);
        reg_finish();
        clear_written = 1'b1;
      end
      begin
        wait (core_edges >= request_edge - 1);
        do begin
          @(posedge clk);
        end while (kv_ready === 1'b1);
        ready_fall = core_edges - request_edge;
      end
    join
    reg_release();
    if (timed_out || error_flag) begin
      report_error($sformatf("clear_race from %s: the probing CLEAR write failed", name));
    end
    $display("%0.1f ns: clear_race from %s: kv_ready falls at edge %s after a CLEAR write, dense points from %s to %s",
             $realtime, name, relative_edge(ready_fall), relative_edge(ready_fall - DENSE_BEFORE),
             relative_edge(ready_fall + DENSE_AFTER));

    do begin
      // Clear an idle engine and store the starting tokens
      wait_idle();
      clear_command();
      push_case_beats(stored);
      wait (append_queue.size() == 0);
      repeat (APPEND_BEATS + 20) begin
        core_cycle();
      end
      reg_read(ADDR_FILL, value);
      if (value !== stored_fill) begin
        report_error($sformatf("clear_race from %s: FILL reads %08h before the clear, expected %08h", name, value,
                               stored_fill));
      end

      // Write CLEAR from a reg_clk fall and offer the frame at the chosen edge
      reg_acquire();
      @(negedge reg_clk);
      request_edge = edges_until($realtime + REG_PERIOD_NS) + 1;
      fork
        begin
          @(negedge reg_clk);
          if (core_edges + 1 != request_edge) begin
            report_error($sformatf("reg_req rose ahead of clk edge %0d, expected %0d", core_edges + 1, request_edge));
          end
          reg_request(1'b1, ADDR_CONTROL, 32'h1, ignored, error_flag, timed_out);
          ack_edge = ack_rise_edges + 1;
          reg_finish();
          clear_written = 1'b1;
          write_failed = timed_out || error_flag;
        end
        begin
          wait (core_edges >= request_edge + offset - 1);
          #(period_ns * 0.1);
          accepted = append_accepted;
          push_case_beats(frame);
          wait (append_accepted > accepted);
          start_edge = core_edges + 1;
          wait (append_accepted == accepted + APPEND_BEATS);
        end
      join
      reg_release();

      // Run a decode step over whatever the window holds
      captured_beats = 0;
      capture_results = 1'b1;
      push_case_beats(decode);
      foreach (query[i]) begin
        query_queue.push_back('{op: ops[query[i]], index: BENCH_BEAT});
      end
      wait (captured_beats == FRAME_BEATS);
      steps_checked++;
      reg_read(ADDR_FILL, value);

      // Judge the outcome
      fault = "";
      kept = captured_frame_is(2 * state);
      cleared = captured_frame_is(2 * state + 1);
      outcome = kept ? "kept after the clear" : cleared ? "stored before the clear" : "neither outcome";
      if (write_failed) begin
        fault = "the CLEAR write timed out or ended with reg_err";
      end else if (!kept && !cleared) begin
        fault = "the step's results match neither outcome";
      end else if (kept && start_edge < request_edge) begin
        fault = "a frame that started before reg_req rose was kept";
      end else if (cleared && start_edge > ack_edge) begin
        fault = "a frame that started after reg_ack rose was cleared";
      end else if (value !== (kept ? kept_fill : cleared_fill)) begin
        fault = $sformatf("FILL reads %08h after the step, expected %08h", value, kept ? kept_fill : cleared_fill);
      end

      // Report the point
      points++;
      $display("%0.1f ns: clear_race from %s, point %0d: frame offered at edge %s, taken at %s, reg_ack at %s: %s, FILL %08h, %s",
               $realtime, name, points, relative_edge(offset), relative_edge(start_edge - request_edge),
               relative_edge(ack_edge - request_edge), outcome, value, fault == "" ? "pass" : {"FAIL: ", fault});
      if (fault != "") begin
        failures++;
        error_count++;
      end
      if (offset + 1 >= ready_fall - DENSE_BEFORE && offset < ready_fall + DENSE_AFTER) begin
        offset++;
      end else begin
        offset = offset + SPARSE_STEP;
        if (offset > ready_fall - DENSE_BEFORE && offset - SPARSE_STEP < ready_fall - DENSE_BEFORE) begin
          offset = ready_fall - DENSE_BEFORE;
        end
      end
    end while (start_edge < ack_edge + LAST_START_EDGE && points < MAX_POINTS);

    if (points == MAX_POINTS) begin
      report_error("the clear sweep never passed reg_ack");
    end
    wait_idle();
    capture_results = 1'b0;
    $display("%0.1f ns: clear_race from %s: %0d of %0d points failed", $realtime, name, failures, points);
  endtask

  task automatic run_clear_race();
    load_case("clear_race");
    if (sync_total == 0 || sync_total % RACE_SYNCS != 0 || frame_total != 2 * sync_total / RACE_SYNCS) begin
      report_error("case clear_race does not hold whole starting states");
      finish_run();
    end
    for (int state = 0; state < sync_total / RACE_SYNCS; state++) begin
      sweep_clear(state);
    end
    cases_checked++;
  endtask

  // Set the traffic shape of a run
  task automatic set_traffic(input int gaps, input int longest_gap, input int long_gaps, input int stalls,
                             input int longest_stall);
    gap_percent = gaps;
    gap_max = longest_gap;
    long_gap_permille = long_gaps;
    stall_percent = stalls;
    stall_max = longest_stall;
  endtask

  // Run selection
  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("first=%s", first_name));
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    void'($urandom(seed));
    idle_noise = test_name != "workload";
    clocks_on = 1'b1;
    $display("attn_engine_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    if (first_name != "") begin
      $display("attn_engine_tb: case %s first, then a reset of both domains", first_name);
    end

    release_resets();
    check_identity();

    // Play the first case, then start again from reset
    if (first_name != "") begin
      case (first_name)
        "flat", "qscale", "latemax", "frames", "clear", "registers", "rounding": begin
          set_traffic(10, 3, 0, 10, 2);
          load_case(first_name);
          play_case();
          reset_both_domains();
        end
        default: begin
          report_error({"case ", first_name, " cannot be played first"});
          finish_run();
        end
      endcase
    end

    // Run the chosen test
    case (test_name)
      "workload": begin
        set_traffic(0, 1, 0, 0, 1);
        res_ready = 1'b1;
        load_case("workload");
        play_case();
        report_workload_figures();
      end
      "random": begin
        set_traffic(30, 12, 15, 25, 8);
        load_case("random");
        play_case();
      end
      "flat", "qscale", "latemax", "frames", "clear", "registers", "rounding": begin
        set_traffic(10, 3, 0, 10, 2);
        load_case(test_name);
        play_case();
      end
      "core_reset": begin
        set_traffic(10, 3, 0, 10, 2);
        run_core_reset();
      end
      "reg_reset": begin
        set_traffic(10, 3, 0, 10, 2);
        load_case("qscale");
        fork
          play_case();
          disturb_register_domain();
        join
      end
      "reset_read": begin
        set_traffic(10, 3, 0, 10, 2);
        run_reset_read();
      end
      "clear_race": begin
        set_traffic(0, 1, 0, 10, 2);
        run_clear_race();
      end
      "backpressure": begin
        set_traffic(0, 1, 0, 5, 3);
        long_stalls = 1'b1;
        load_case("qscale");
        play_case();
      end
      default: begin
        report_error({"unknown test ", test_name});
      end
    endcase
    finish_run();
  end

endmodule
