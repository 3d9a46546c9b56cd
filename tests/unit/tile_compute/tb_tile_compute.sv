// Tile compute bench: whole steps

module tb_tile_compute;

  import attn_pkg::*;

  localparam int SLOT_CYCLES        = 8 * WORD_CYCLES;
  localparam longint CONTROL_LEAD       = 7;
  localparam longint SCORE_DONE_LATENCY = 13;
  localparam longint VALUE_DONE_LATENCY = 4;
  localparam longint DRAIN_LATENCY      = 6;

  logic         clk = 1'b0;
  logic         rst;
  logic         step_start;
  logic [31:0]  cfg_scale;
  logic [7:0]   emax;
  logic         drain_start;
  logic         drain_advance;
  logic         sc_valid;
  logic         sc_pass;
  logic [2:0]   sc_source;
  logic [6:0]   sc_index;
  logic [2:0]   sc_word;
  logic         sc_token_valid;
  logic         sc_pass_last;
  logic         sl_valid;
  logic [15:0]  sl_score;
  logic         sl_token_valid;
  logic [2:0]   sl_source;
  logic [6:0]   sl_index;
  logic         sl_pass_last;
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
  logic         pass_done;
  logic         res_valid;
  logic [63:0]  res_data;

  tile_compute dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .step_start     (step_start),
    .cfg_scale      (cfg_scale),
    .emax           (emax),
    .drain_start    (drain_start),
    .drain_advance  (drain_advance),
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
    .pass_done      (pass_done),
    .res_valid      (res_valid),
    .res_data       (res_data)
  );

  always #5 clk = !clk;

  // Step contents
  typedef struct packed {
    logic [2:0]    source;
    logic [6:0]    index;
    logic          valid;
    logic [15:0]   score;
    logic [3:0]    exponent;
    logic [7:0]    mantissa;
    logic [3:0]    shift;
    logic [1023:0] data;
  } slot_t;

  slot_t       slots [528];
  logic [31:0] step_scale;
  logic [7:0]  step_emax;
  logic [63:0] beats [32];

  longint cycle;
  longint done_cycle;
  int     done_count;
  int     errors;
  int     weights_checked;
  int     values_checked;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (pass_done) begin
      done_cycle = cycle;
      done_count++;
    end
  end

  // Operand register contents, CONTROL_LEAD cycles behind the slot control
  typedef struct packed {
    logic         valid;
    logic         pass;
    logic [127:0] data;
    logic [3:0]   exponent;
    logic [2:0]   source;
    logic [6:0]   index;
    logic [2:0]   word;
    logic         token_valid;
    logic         last;
    logic         half;
    int           slot;
  } operand_t;

  operand_t operand_line [$];

  // Drive one cycle of slot control and the operand word that it announced earlier
  task automatic drive_cycle(operand_t control);
    operand_t operand;
    sc_valid       = control.valid;
    sc_pass        = control.pass;
    sc_source      = control.source;
    sc_index       = control.index;
    sc_word        = control.word;
    sc_token_valid = control.token_valid;
    sc_pass_last   = control.last;
    operand_line.push_back(control);
    operand = operand_line.pop_front();
    op_valid       = operand.valid;
    op_pass        = operand.pass;
    op_data        = operand.data;
    op_exp         = operand.exponent;
    op_source      = operand.source;
    op_index       = operand.index;
    op_word        = operand.word;
    op_token_valid = operand.token_valid;
    op_pass_last   = operand.last;
    op_half        = operand.half;

    // Check the weight code with the first operand word of each value-pass slot
    if (operand.valid && operand.pass && operand.word == 3'd0 && !operand.half) begin
      weights_checked++;
      if (dut.weight_mantissa !== slots[operand.slot].mantissa ||
          (slots[operand.slot].mantissa != 8'd0 && dut.weight_shift !== slots[operand.slot].shift)) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH slot %0d: weight %h/%h, expected %h/%h", operand.slot, dut.weight_mantissa,
                   dut.weight_shift, slots[operand.slot].mantissa, slots[operand.slot].shift);
        end
      end
    end
    @(negedge clk);
  endtask

  function automatic operand_t idle_control();
    operand_t control;
    control.valid       = 1'b0;
    control.pass        = 1'b0;
    control.data        = {$urandom, $urandom, $urandom, $urandom};
    control.exponent    = 4'($urandom);
    control.source      = 3'($urandom % 5);
    control.index       = 7'($urandom);
    control.word        = 3'($urandom);
    control.token_valid = 1'($urandom);
    control.last        = 1'b0;
    control.half        = 1'($urandom);
    control.slot        = 0;
    return control;
  endfunction

  // Slot control of one word period
  function automatic operand_t slot_control(int slot, int word, int half, logic pass);
    operand_t control;
    control.valid       = 1'b1;
    control.pass        = pass;
    control.data        = slots[slot].data[128 * word +: 128];
    control.exponent    = slots[slot].exponent;
    control.source      = slots[slot].source;
    control.index       = slots[slot].index;
    control.word        = 3'(word);
    control.token_valid = slots[slot].valid;
    control.last        = (slot == 527) && (word == 7);
    control.half        = 1'(half);
    control.slot        = slot;
    return control;
  endfunction

  // Score pass: a score a slot, with the lanes' operand words that the compute ignores
  task automatic score_pass();
    longint last_score;
    for (int slot = 0; slot < 528; slot++) begin
      for (int cycle_index = 0; cycle_index < SLOT_CYCLES; cycle_index++) begin
        sl_valid       = (cycle_index == 0);
        sl_score       = sl_valid ? slots[slot].score : 16'($urandom);
        sl_token_valid = sl_valid ? slots[slot].valid : 1'($urandom);
        sl_source      = slots[slot].source;
        sl_index       = slots[slot].index;
        sl_pass_last   = sl_valid && (slot == 527);
        if (sl_valid) begin
          last_score = cycle;
        end
        drive_cycle(slot_control(slot, cycle_index / WORD_CYCLES, cycle_index % WORD_CYCLES, 1'b0));
      end
    end
    sl_valid     = 1'b0;
    sl_pass_last = 1'b0;
    while (cycle < last_score + SCORE_DONE_LATENCY + 2) begin
      drive_cycle(idle_control());
    end
    if (done_cycle != last_score + SCORE_DONE_LATENCY) begin
      errors++;
      $display("MISMATCH: score pass done %0d cycles after the last score, expected %0d",
               done_cycle - last_score, SCORE_DONE_LATENCY);
    end
  endtask

  // Value pass: slot control a word period, operands CONTROL_LEAD cycles later
  task automatic value_pass();
    longint last_word;
    for (int slot = 0; slot < 528; slot++) begin
      for (int word = 0; word < 8; word++) begin
        for (int half = 0; half < WORD_CYCLES; half++) begin
          last_word = cycle + CONTROL_LEAD;
          drive_cycle(slot_control(slot, word, half, 1'b1));
        end
      end
    end
    while (cycle < last_word + VALUE_DONE_LATENCY + 2) begin
      drive_cycle(idle_control());
    end
    if (done_cycle != last_word + VALUE_DONE_LATENCY) begin
      errors++;
      $display("MISMATCH: value pass done %0d cycles after the last word, expected %0d",
               done_cycle - last_word, VALUE_DONE_LATENCY);
    end
  endtask

  // Result drain, which runs beside the next step's score pass
  logic   draining;
  longint advance_cycle [$];
  logic [63:0] expected_beat [$];
  int     beats_seen;

  task automatic drain();
    logic [63:0] step_beats [32];
    step_beats = beats;
    draining = 1'b1;
    repeat (1 + $urandom % 4) @(negedge clk);
    drain_start = 1'b1;
    @(negedge clk);
    drain_start = 1'b0;
    for (int beat = 0; beat < 32; beat++) begin
      repeat ($urandom % 4) @(negedge clk);
      drain_advance = 1'b1;
      advance_cycle.push_back(cycle);
      expected_beat.push_back(step_beats[beat]);
      @(negedge clk);
      drain_advance = 1'b0;
    end
    repeat (int'(DRAIN_LATENCY) + 1) @(negedge clk);
    draining = 1'b0;
  endtask

  always @(negedge clk) begin
    if (res_valid) begin
      longint      released;
      logic [63:0] want;
      beats_seen++;
      released = advance_cycle.pop_front();
      want     = expected_beat.pop_front();
      if (cycle - released != DRAIN_LATENCY) begin
        errors++;
        $display("MISMATCH: result %0d cycles after its advance, expected %0d", cycle - released, DRAIN_LATENCY);
      end
      values_checked += 4;
      if (res_data !== want) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH result beat: %h, expected %h", res_data, want);
        end
      end
    end
  end

  // Read one step from the vector file
  int handle;

  task automatic read_step();
    if ($fscanf(handle, "%h %h", step_scale, step_emax) != 2) begin
      $fatal(1, "bad step header");
    end
    for (int slot = 0; slot < 528; slot++) begin
      int source;
      int valid;
      if ($fscanf(handle, "%d %h %d %h %h %h %h %h", source, slots[slot].index, valid, slots[slot].score,
                  slots[slot].exponent, slots[slot].mantissa, slots[slot].shift, slots[slot].data) != 8) begin
        $fatal(1, "bad slot line");
      end
      slots[slot].source = 3'(source);
      slots[slot].valid  = valid[0];
    end
    for (int beat = 0; beat < 32; beat++) begin
      if ($fscanf(handle, "%h", beats[beat]) != 1) begin
        $fatal(1, "bad result line");
      end
    end
  endtask

  string vector_file;
  int    steps;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "no +vectors= file");
    end
    handle = $fopen(vector_file, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", vector_file);
    end
    if ($fscanf(handle, "%d", steps) != 1) begin
      $fatal(1, "bad vector header");
    end
    cycle           = 0;
    errors          = 0;
    done_count      = 0;
    weights_checked = 0;
    values_checked  = 0;
    beats_seen      = 0;
    draining        = 1'b0;
    rst             = 1'b1;
    step_start      = 1'b0;
    cfg_scale       = '0;
    emax            = '0;
    drain_start     = 1'b0;
    drain_advance   = 1'b0;
    sl_valid        = 1'b0;
    sl_score        = '0;
    sl_token_valid  = 1'b0;
    sl_source       = '0;
    sl_index        = '0;
    sl_pass_last    = 1'b0;
    for (int index = 0; index < int'(CONTROL_LEAD); index++) begin
      operand_line.push_back(idle_control());
    end
    drive_cycle(idle_control());
    drive_cycle(idle_control());
    rst = 1'b0;
    for (int step = 0; step < steps; step++) begin
      read_step();

      // Start the step with configuration that changes right after
      step_start = 1'b1;
      cfg_scale  = step_scale;
      emax       = step_emax;
      drive_cycle(idle_control());
      step_start = 1'b0;
      cfg_scale  = $urandom;
      emax       = 8'($urandom);
      repeat (3) drive_cycle(idle_control());
      score_pass();

      // Hold the value pass until the previous drain has ended
      while (draining) begin
        drive_cycle(idle_control());
      end
      repeat (2 + $urandom % 6) drive_cycle(idle_control());
      value_pass();
      fork
        drain();
      join_none
      repeat (2) drive_cycle(idle_control());
      $display("tile: step %0d passes done, %0d weights checked, %0d mismatches", step, weights_checked, errors);
    end
    while (draining) begin
      drive_cycle(idle_control());
    end
    $fclose(handle);
    if (done_count != 2 * steps || beats_seen != 32 * steps) begin
      errors++;
      $display("MISMATCH: %0d pass done pulses and %0d result beats for %0d steps", done_count, beats_seen, steps);
    end
    $display("tile: LANES %0d, %0d steps, %0d weight codes and %0d outputs checked, %0d mismatches", LANES, steps,
             weights_checked, values_checked, errors);
    if (errors != 0) begin
      $fatal(1, "tile: FAIL");
    end
    $display("tile: PASS");
    $finish;
  end

endmodule
