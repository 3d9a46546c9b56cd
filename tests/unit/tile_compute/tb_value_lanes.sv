// Value lanes bench

module tb_value_lanes;

  import attn_pkg::*;

  localparam int GROUPS     = 128 / LANES;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam longint DONE_LATENCY = 4;

  logic                      clk = 1'b0;
  logic                      rst;
  logic                      op_valid;
  logic                      op_pass;
  logic [127:0]              op_data;
  logic [3:0]                op_exp;
  logic [2:0]                op_word;
  logic                      op_half;
  logic                      op_pass_last;
  logic [7:0]                weight_mantissa;
  logic [3:0]                weight_shift;
  logic                      read_enable;
  logic [GROUP_BITS-1:0]     read_group;
  logic [LANES*ACC_BITS-1:0] read_data;
  logic                      value_done;

  value_lanes dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .op_valid        (op_valid),
    .op_pass         (op_pass),
    .op_data         (op_data),
    .op_exp          (op_exp),
    .op_word         (op_word),
    .op_half         (op_half),
    .op_pass_last    (op_pass_last),
    .weight_mantissa (weight_mantissa),
    .weight_shift    (weight_shift),
    .read_enable     (read_enable),
    .read_group      (read_group),
    .read_data       (read_data),
    .value_done      (value_done)
  );

  always #5 clk = !clk;

  longint cycle;
  longint done_cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (value_done) begin
      done_cycle = cycle;
    end
  end

  string               vector_file;
  int                  handle;
  int                  passes;
  int                  errors;
  int                  checked;
  logic [ACC_BITS-1:0] expected [128];

  // Send score-pass words, which the lanes must ignore
  task automatic score_words(int count);
    for (int index = 0; index < count; index++) begin
      op_valid = 1'b1;
      op_pass  = 1'b0;
      op_data  = {$urandom, $urandom, $urandom, $urandom};
      op_exp   = 4'($urandom);
      op_word  = 3'(index);
      op_half  = 1'($urandom);
      @(negedge clk);
    end
    op_valid = 1'b0;
  endtask

  initial begin
    logic [7:0]   mantissa;
    logic [3:0]   shift;
    logic [3:0]   exponent;
    logic [1023:0] data;
    longint       last_apply;
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "no +vectors= file");
    end
    handle = $fopen(vector_file, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", vector_file);
    end
    if ($fscanf(handle, "%d", passes) != 1) begin
      $fatal(1, "bad vector header");
    end
    cycle           = 0;
    errors          = 0;
    checked         = 0;
    rst             = 1'b1;
    op_valid        = 1'b0;
    op_pass         = 1'b0;
    op_data         = '0;
    op_exp          = '0;
    op_word         = '0;
    op_half         = 1'b0;
    op_pass_last    = 1'b0;
    weight_mantissa = '0;
    weight_shift    = '0;
    read_enable     = 1'b0;
    read_group      = '0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (int pass = 0; pass < passes; pass++) begin
      score_words(40);
      for (int slot = 0; slot < 528; slot++) begin
        if ($fscanf(handle, "%h %h %h %h", mantissa, shift, exponent, data) != 4) begin
          $fatal(1, "bad slot line");
        end
        weight_mantissa = mantissa;
        weight_shift    = shift;
        for (int word = 0; word < 8; word++) begin
          for (int half = 0; half < WORD_CYCLES; half++) begin
            op_valid     = 1'b1;
            op_pass      = 1'b1;
            op_data      = data[128 * word +: 128];
            op_exp       = exponent;
            op_word      = 3'(word);
            op_half      = 1'(half);
            op_pass_last = (slot == 527) && (word == 7);
            last_apply   = cycle;
            @(negedge clk);
          end
        end
      end
      op_valid        = 1'b0;
      op_pass_last    = 1'b0;
      weight_mantissa = 8'($urandom);
      for (int element = 0; element < 128; element++) begin
        if ($fscanf(handle, "%h", expected[element]) != 1) begin
          $fatal(1, "bad accumulator line");
        end
      end
      score_words(12);
      if (done_cycle != last_apply + DONE_LATENCY) begin
        errors++;
        $display("MISMATCH pass %0d: value done %0d cycles after the last word, expected %0d", pass,
                 done_cycle - last_apply, DONE_LATENCY);
      end

      // Read every group through the drain port
      for (int group = 0; group < GROUPS; group++) begin
        read_enable = 1'b1;
        read_group  = GROUP_BITS'(group);
        @(negedge clk);
        read_enable = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
          checked++;
          if (read_data[lane * ACC_BITS +: ACC_BITS] !== expected[group * LANES + lane]) begin
            errors++;
            if (errors <= 10) begin
              $display("MISMATCH pass %0d element %0d: %h, expected %h", pass, group * LANES + lane,
                       read_data[lane * ACC_BITS +: ACC_BITS], expected[group * LANES + lane]);
            end
          end
        end
      end
      $display("lanes: pass %0d done, %0d checks, %0d mismatches", pass, checked, errors);
    end
    $fclose(handle);
    if (checked == 0) begin
      $fatal(1, "nothing checked");
    end
    $display("lanes: LANES %0d, %0d passes, %0d accumulators checked, %0d mismatches", LANES, passes, checked,
             errors);
    if (errors != 0) begin
      $fatal(1, "lanes: FAIL");
    end
    $display("lanes: PASS");
    $finish;
  end

endmodule
