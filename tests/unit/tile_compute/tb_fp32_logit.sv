// Logit pipeline bench

module tb_fp32_logit;

  localparam int LATENCY = 4;

  logic        clk = 1'b0;
  logic [15:0] score;
  logic [31:0] scale;
  logic [31:0] logit;
  logic [20:0] logit_quantized;

  fp32_logit dut (
    .clk             (clk),
    .score           (score),
    .scale           (scale),
    .logit           (logit),
    .logit_quantized (logit_quantized)
  );

  always #5 clk = !clk;

  string       vector_file;
  int          handle;
  int          cases;
  int          errors;
  logic [31:0] expected_logit [$];
  logic [20:0] expected_quantized [$];
  logic [15:0] applied_score [$];
  logic [31:0] applied_scale [$];

  // Check the outputs against the vector applied LATENCY edges earlier
  task automatic check_output();
    logic [31:0] want_logit;
    logic [20:0] want_quantized;
    logic [15:0] was_score;
    logic [31:0] was_scale;
    want_logit     = expected_logit.pop_front();
    want_quantized = expected_quantized.pop_front();
    was_score      = applied_score.pop_front();
    was_scale      = applied_scale.pop_front();
    if (logit !== want_logit || logit_quantized !== want_quantized) begin
      errors++;
      if (errors <= 10) begin
        $display("MISMATCH score %h scale %h: logit %h xq %h, expected %h %h",
                 was_score, was_scale, logit, logit_quantized, want_logit, want_quantized);
      end
    end
  endtask

  initial begin
    logic [15:0] next_score;
    logic [31:0] next_scale;
    logic [31:0] next_logit;
    logic [20:0] next_quantized;
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "no +vectors= file");
    end
    handle = $fopen(vector_file, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", vector_file);
    end
    cases  = 0;
    errors = 0;
    score  = '0;
    scale  = '0;
    while ($fscanf(handle, "%h %h %h %h", next_score, next_scale, next_logit, next_quantized) == 4) begin
      @(negedge clk);
      score = next_score;
      scale = next_scale;
      applied_score.push_back(next_score);
      applied_scale.push_back(next_scale);
      expected_logit.push_back(next_logit);
      expected_quantized.push_back(next_quantized);
      cases++;
      if (expected_logit.size() > LATENCY) begin
        check_output();
      end
      if (cases % 5000 == 0) begin
        $display("logit: %0d cases applied", cases);
      end
    end
    repeat (LATENCY) begin
      @(negedge clk);
      check_output();
    end
    $fclose(handle);
    if (cases == 0) begin
      $fatal(1, "no vectors read");
    end
    $display("logit: %0d cases, %0d mismatches", cases, errors);
    if (errors != 0) begin
      $fatal(1, "logit: FAIL");
    end
    $display("logit: PASS");
    $finish;
  end

endmodule
