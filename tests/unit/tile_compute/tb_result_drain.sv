// Result drain bench

module tb_result_drain;

  import attn_pkg::*;

  localparam int GROUPS     = 128 / LANES;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam longint LATENCY    = 6;

  logic                      clk = 1'b0;
  logic                      rst;
  logic                      drain_start;
  logic                      drain_advance;
  logic                      latch;
  logic [16:0]               quotient;
  logic [7:0]                sum_exponent;
  logic                      read_enable;
  logic [GROUP_BITS-1:0]     read_group;
  logic [LANES*ACC_BITS-1:0] read_data;
  logic                      res_valid;
  logic [63:0]               res_data;

  result_drain dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .drain_start   (drain_start),
    .drain_advance (drain_advance),
    .latch         (latch),
    .quotient      (quotient),
    .sum_exponent  (sum_exponent),
    .read_enable   (read_enable),
    .read_group    (read_group),
    .read_data     (read_data),
    .res_valid     (res_valid),
    .res_data      (res_data)
  );

  always #5 clk = !clk;

  // Accumulators behind the lanes' read register
  logic [ACC_BITS-1:0] accumulator [128];

  always @(posedge clk) begin
    if (read_enable) begin
      for (int lane = 0; lane < LANES; lane++) begin
        read_data[lane * ACC_BITS +: ACC_BITS] <= accumulator[int'(read_group) * LANES + lane];
      end
    end
  end

  longint      cycle;
  longint      advance_cycle [$];
  logic [63:0] expected_beat [$];
  logic [63:0] expected [32];
  int          errors;
  int          checked;
  int          beats;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Check each beat and its latency from the advance pulse
  always @(negedge clk) begin
    if (res_valid) begin
      longint      released;
      logic [63:0] want;
      beats++;
      if (advance_cycle.size() == 0) begin
        errors++;
        $display("MISMATCH: result beat without an advance");
      end
      else begin
        released = advance_cycle.pop_front();
        want     = expected_beat.pop_front();
        if (cycle - released != LATENCY) begin
          errors++;
          $display("MISMATCH: beat %0d cycles after its advance, expected %0d", cycle - released, LATENCY);
        end
        for (int element = 0; element < 4; element++) begin
          checked++;
          if (res_data[16 * element +: 16] !== want[16 * element +: 16]) begin
            errors++;
            if (errors <= 10) begin
              $display("MISMATCH beat %h: element %0d %h, expected %h", want, element,
                       res_data[16 * element +: 16], want[16 * element +: 16]);
            end
          end
        end
      end
    end
  end

  string       vector_file;
  int          handle;
  int          drains;

  initial begin
    logic [31:0]         total;
    logic [16:0]         next_quotient;
    logic [7:0]          next_exponent;
    logic [ACC_BITS-1:0] value;
    logic [15:0]         result;
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "no +vectors= file");
    end
    handle = $fopen(vector_file, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", vector_file);
    end
    if ($fscanf(handle, "%d", drains) != 1) begin
      $fatal(1, "bad vector header");
    end
    cycle         = 0;
    errors        = 0;
    checked       = 0;
    beats         = 0;
    rst           = 1'b1;
    drain_start   = 1'b0;
    drain_advance = 1'b0;
    latch         = 1'b0;
    quotient      = '0;
    sum_exponent  = '0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (int drain = 0; drain < drains; drain++) begin
      if ($fscanf(handle, "%h %h %h", total, next_quotient, next_exponent) != 3) begin
        $fatal(1, "bad drain header");
      end
      for (int element = 0; element < 128; element++) begin
        if ($fscanf(handle, "%h %h", value, result) != 2) begin
          $fatal(1, "bad element line");
        end
        accumulator[element] = value;
        expected[element / 4][16 * (element % 4) +: 16] = result;
      end

      // Hand over the reciprocal, then change it as the next step's divider would
      latch        = 1'b1;
      quotient     = next_quotient;
      sum_exponent = next_exponent;
      @(negedge clk);
      latch        = 1'b0;
      quotient     = 17'($urandom);
      sum_exponent = 8'($urandom);
      repeat (2) @(negedge clk);

      // Release the 32 beats with random gaps, the first together with the start
      for (int beat = 0; beat < 32; beat++) begin
        drain_start   = (beat == 0) && (drain % 2 == 0);
        drain_advance = 1'b1;
        advance_cycle.push_back(cycle);
        expected_beat.push_back(expected[beat]);
        @(negedge clk);
        drain_start   = 1'b0;
        drain_advance = 1'b0;
        repeat ($urandom % 3) @(negedge clk);
      end
      repeat (int'(LATENCY) + 2) @(negedge clk);
      drain_start = 1'b1;
      @(negedge clk);
      drain_start = 1'b0;
    end
    $fclose(handle);
    if (checked == 0 || beats != 32 * drains) begin
      $fatal(1, "%0d beats seen, %0d expected", beats, 32 * drains);
    end
    $display("drain: LANES %0d, %0d drains, %0d values checked, %0d mismatches", LANES, drains, checked, errors);
    if (errors != 0) begin
      $fatal(1, "drain: FAIL");
    end
    $display("drain: PASS");
    $finish;
  end

endmodule
