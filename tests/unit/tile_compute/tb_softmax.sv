// Online softmax bench

module tb_softmax;

  logic        clk = 1'b0;
  logic        rst;
  logic        step_start;
  logic [31:0] cfg_scale;
  logic [7:0]  emax;
  logic        logit_valid;
  logic        logit_pass;
  logic        logit_token_valid;
  logic        logit_last;
  logic [15:0] logit_score;
  logic        quantized_valid;
  logic        quantized_token_valid;
  logic [20:0] quantized;
  logic [20:0] max_quantized;
  logic [31:0] sum;
  logic        score_done;
  logic [16:0] quotient;
  logic [7:0]  sum_exponent;

  softmax_unit dut (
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

  reciprocal u_reciprocal (
    .clk          (clk),
    .rst          (rst),
    .start        (score_done),
    .sum          (sum),
    .quotient     (quotient),
    .sum_exponent (sum_exponent)
  );

  always #5 clk = !clk;

  // Latencies in cycles from the score at the softmax input
  localparam longint MAX_LATENCY  = 5;
  localparam longint SUM_LATENCY  = 13;
  localparam longint DONE_LATENCY = 12;
  localparam longint RECIPROCAL_LATENCY = DONE_LATENCY + 18;

  // Scheduled checks
  typedef struct packed {
    longint      due;
    int          kind;
    int          slot;
    logic [31:0] maximum;
    logic [20:0] max_quantized;
    logic [31:0] sum;
  } check_t;

  longint cycle;
  check_t checks [$];
  int     errors;
  int     checked;
  int     step;
  longint done_cycle;

  // Count rising edges; inputs change and checks run at falling edges
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    while (checks.size() > 0 && checks[0].due <= cycle) begin
      check_t item;
      item = checks.pop_front();
      checked++;
      if (item.kind == 0 && (dut.maximum !== item.maximum || max_quantized !== item.max_quantized)) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH step %0d slot %0d: m %h mq %h, expected %h %h", step, item.slot,
                   dut.maximum, max_quantized, item.maximum, item.max_quantized);
        end
      end
      if (item.kind == 1 && sum !== item.sum) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH step %0d slot %0d: L %h, expected %h", step, item.slot, sum, item.sum);
        end
      end
    end
    if (score_done) begin
      done_cycle = cycle;
    end
  end

  // Keep the checks in due order
  function automatic void schedule(check_t item);
    int position;
    position = checks.size();
    while (position > 0 && checks[position - 1].due > item.due) begin
      position--;
    end
    checks.insert(position, item);
  endfunction

  string       vector_file;
  int          handle;
  int          spacing;
  int          steps;

  initial begin
    logic [31:0] next_scale;
    logic [7:0]  next_emax;
    logic [16:0] want_quotient;
    logic [15:0] score;
    int          valid;
    int          first;
    logic [31:0] want_maximum;
    logic [20:0] want_max_quantized;
    logic [31:0] want_sum;
    longint      last_apply;
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "no +vectors= file");
    end
    if (!$value$plusargs("spacing=%d", spacing)) begin
      spacing = 8;
    end
    handle = $fopen(vector_file, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", vector_file);
    end
    if ($fscanf(handle, "%d", steps) != 1) begin
      $fatal(1, "bad vector header");
    end
    cycle             = 0;
    errors            = 0;
    checked           = 0;
    rst               = 1'b1;
    step_start        = 1'b0;
    cfg_scale         = '0;
    emax              = '0;
    logit_valid       = 1'b0;
    logit_pass        = 1'b0;
    logit_token_valid = 1'b0;
    logit_last        = 1'b0;
    logit_score       = '0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (step = 0; step < steps; step++) begin
      if ($fscanf(handle, "%h %h %h", next_scale, next_emax, want_quotient) != 3) begin
        $fatal(1, "bad step header");
      end
      @(negedge clk);
      step_start = 1'b1;
      cfg_scale  = next_scale;
      emax       = next_emax;
      @(negedge clk);
      step_start = 1'b0;
      cfg_scale  = $urandom;
      emax       = 8'($urandom);
      repeat (2) @(negedge clk);
      for (int slot = 0; slot < 528; slot++) begin
        check_t item;
        if ($fscanf(handle, "%h %d %d %h %h %h", score, valid, first, want_maximum, want_max_quantized,
                    want_sum) != 6) begin
          $fatal(1, "bad slot line");
        end
        logit_valid       = 1'b1;
        logit_pass        = 1'b0;
        logit_token_valid = valid[0];
        logit_last        = (slot == 527);
        logit_score       = score;
        last_apply        = cycle;
        if (first == 0) begin
          item.due           = cycle + MAX_LATENCY;
          item.kind          = 0;
          item.slot          = slot;
          item.maximum       = want_maximum;
          item.max_quantized = want_max_quantized;
          item.sum           = '0;
          schedule(item);
        end
        item.due  = cycle + SUM_LATENCY;
        item.kind = 1;
        item.slot = slot;
        item.sum  = want_sum;
        schedule(item);
        @(negedge clk);
        logit_valid       = 1'b0;
        logit_token_valid = 1'b0;
        logit_last        = 1'b0;
        logit_score       = 16'($urandom);
        repeat (spacing - 1) @(negedge clk);
      end
      while (cycle < last_apply + RECIPROCAL_LATENCY) begin
        @(negedge clk);
      end
      if (done_cycle != last_apply + DONE_LATENCY) begin
        errors++;
        $display("MISMATCH step %0d: pass done %0d cycles after the last score, expected %0d", step,
                 done_cycle - last_apply, DONE_LATENCY);
      end
      if (sum != 0 && quotient !== want_quotient) begin
        errors++;
        $display("MISMATCH step %0d: r17 %h, expected %h", step, quotient, want_quotient);
      end
      if (sum_exponent !== sum[30:23]) begin
        errors++;
        $display("MISMATCH step %0d: sum exponent %h of sum %h", step, sum_exponent, sum);
      end
      $display("softmax: step %0d done, L %h, r17 %h, %0d checks, %0d mismatches", step, sum, quotient,
               checked, errors);
    end
    $fclose(handle);
    if (checked == 0) begin
      $fatal(1, "nothing checked");
    end
    $display("softmax: %0d steps, %0d checks, %0d mismatches", steps, checked, errors);
    if (errors != 0) begin
      $fatal(1, "softmax: FAIL");
    end
    $display("softmax: PASS");
    $finish;
  end

endmodule
