// Score buffer and weight codes

module score_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        sl_valid,
  input  logic [15:0] sl_score,
  input  logic        sl_token_valid,
  input  logic [2:0]  sl_source,
  input  logic [6:0]  sl_index,
  input  logic        sl_pass_last,
  input  logic        sc_valid,
  input  logic        sc_pass,
  input  logic [2:0]  sc_source,
  input  logic [6:0]  sc_index,
  input  logic [2:0]  sc_word,
  input  logic        sc_token_valid,
  output logic        logit_valid,
  output logic        logit_pass,
  output logic        logit_token_valid,
  output logic        logit_last,
  output logic [15:0] logit_score,
  input  logic        quantized_valid,
  input  logic        quantized_token_valid,
  input  logic [20:0] quantized,
  input  logic [20:0] max_quantized,
  output logic [7:0]  weight_mantissa,
  output logic [3:0]  weight_shift
);

  // Bank scores, one 16-bit field of the entry per source
  logic        bank_write;
  logic [63:0] bank_mask;
  logic        bank_read;
  logic [63:0] bank_data;
  logic        lookup;

  assign bank_write = sl_valid && !sl_source[2];
  assign bank_mask  = 64'hFFFF << {sl_source[1:0], 4'd0};

  // Read the stored score with the first word of each value-pass slot
  assign lookup    = sc_valid && sc_pass && (sc_word == 3'd0);
  assign bank_read = lookup && !sc_source[2];

  score_ram u_ram (
    .clk           (clk),
    .read_enable   (bank_read),
    .read_address  (sc_index),
    .read_data     (bank_data),
    .write_enable  (bank_write),
    .write_address (sl_index),
    .write_data    ({4{sl_score}}),
    .write_mask    (bank_mask)
  );

  // Sink scores
  logic [15:0] sink_score [16];
  logic [15:0] sink_read;

  // Write a sink score in the score pass and read it back beside the buffer read
  always_ff @(posedge clk) begin
    if (sl_valid && sl_source[2]) begin
      sink_score[sl_index[3:0]] <= sl_score;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup && sc_source[2]) begin
      sink_read <= sink_score[sc_index[3:0]];
    end
  end

  // Lookup tags, one cycle behind the slot control
  logic       lookup_1;
  logic [2:0] source_1;
  logic       token_valid_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_1 <= 1'b0;
    end
    else begin
      lookup_1 <= lookup;
    end
  end

  always_ff @(posedge clk) begin
    source_1      <= sc_source;
    token_valid_1 <= sc_token_valid;
  end

  // Select the stored score
  logic [15:0] stored_score;

  always_comb begin
    if (source_1[2]) begin
      stored_score = sink_read;
    end
    else begin
      stored_score = bank_data[{source_1[1:0], 4'd0} +: 16];
    end
  end

  // Feed the logit pipeline: new scores in the score pass, stored ones in the value pass
  always_ff @(posedge clk) begin
    if (rst) begin
      logit_valid <= 1'b0;
    end
    else begin
      logit_valid <= sl_valid || lookup_1;
    end
  end

  always_ff @(posedge clk) begin
    logit_pass        <= !sl_valid;
    logit_token_valid <= sl_valid ? sl_token_valid : token_valid_1;
    logit_last        <= sl_valid && sl_pass_last;
    logit_score       <= sl_valid ? sl_score : stored_score;
  end

  // Weight code, held for the words of the slot
  logic [20:0] distance;
  logic        far;
  logic [7:0]  mantissa;
  logic [3:0]  shift;

  assign distance = max_quantized - quantized;

  fp32_weight u_weight (
    .distance (distance),
    .far      (far),
    .mantissa (mantissa),
    .shift    (shift)
  );

  // Give a token without data, or 16 units below the maximum, a zero mantissa
  always_ff @(posedge clk) begin
    if (quantized_valid) begin
      weight_mantissa <= (quantized_token_valid && !far) ? mantissa : 8'd0;
      weight_shift    <= shift;
    end
  end

  // Note the first reset
  // The registers, the reset register among them, hold power-up values until
  // the first reset arrives, so the check below waits for this flag. It is
  // two-state because a two-state variable starts at zero in every simulator.
  bit reset_seen;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || rst;
  end

  // Check that the passes never overlap: they share the logit pipeline
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(sl_valid && lookup_1));

endmodule
