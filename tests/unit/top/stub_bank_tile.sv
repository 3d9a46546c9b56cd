// Bank tile stub for the top smoke bench

module bank_tile
  import attn_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         addr_valid,
  input  logic         addr_kv,
  input  logic [6:0]   addr_index,
  input  logic [2:0]   addr_word,
  input  logic         slot_valid,
  input  logic         slot_pass,
  input  logic [2:0]   slot_source,
  input  logic [6:0]   slot_index,
  input  logic [2:0]   slot_word,
  input  logic         slot_token_valid,
  input  logic         slot_pass_last,
  output logic [127:0] bank_data,
  output logic [3:0]   bank_exp,
  input  logic         xin_valid,
  input  logic [127:0] xin_data,
  input  logic [3:0]   xin_exp,
  input  logic [2:0]   xin_source,
  input  logic [6:0]   xin_index,
  input  logic [2:0]   xin_word,
  input  logic         xin_token_valid,
  input  logic         wr_valid,
  input  logic         wr_kv,
  input  logic [1:0]   wr_beat,
  input  logic [6:0]   wr_index,
  input  logic [255:0] wr_data,
  input  logic [3:0]   wr_exp,
  input  logic         qry_valid,
  input  logic [2:0]   qry_word,
  input  logic [127:0] qry_data,
  input  logic [7:0]   qry_exp,
  input  logic         step_start,
  input  logic [31:0]  cfg_scale,
  input  logic         drain_start,
  input  logic         drain_advance,
  output logic         pass_done,
  output logic         res_valid,
  output logic [63:0]  res_data
);

  // The stub keeps the tile's bank access stages 1 to 4, 7 and 8 and answers
  // passes and drains after fixed delays, but computes nothing.

  // Cycles from the last lane operand of a pass to pass_done
  localparam int SCORE_DONE_DELAY = 16;
  localparam int VALUE_DONE_DELAY = 12;

  // Cycles from drain_advance at the pins to res_valid at the pins
  localparam int DRAIN_LATENCY = 8;

  assign scan_out = '0;

  // Reset register
  logic rst;

  always_ff @(posedge clk) begin
    rst <= !rst_n;
  end

  // Bank contents
  logic [127:0] memory [2][BANK_TOKENS][WORDS];
  logic [3:0]   exponent [2][BANK_TOKENS];

  // Write bus register, then the macro write
  logic         write_valid;
  logic         write_kv;
  logic [1:0]   write_beat;
  logic [6:0]   write_index;
  logic [255:0] write_data;
  logic [3:0]   write_exp;

  always_ff @(posedge clk) begin
    write_valid <= !rst && wr_valid;
    write_kv    <= wr_kv;
    write_beat  <= wr_beat;
    write_index <= wr_index;
    write_data  <= wr_data;
    write_exp   <= wr_exp;
    if (write_valid) begin
      memory[write_kv][write_index][2*write_beat]   <= write_data[127:0];
      memory[write_kv][write_index][2*write_beat+1] <= write_data[255:128];
      if (write_beat == 2'd0) begin
        exponent[write_kv][write_index] <= write_exp;
      end
    end
  end

  // Address register, stage 1
  logic       read1;
  logic       kv1;
  logic [6:0] index1;
  logic [2:0] word1;

  always_ff @(posedge clk) begin
    read1  <= !rst && addr_valid;
    kv1    <= addr_kv;
    index1 <= addr_index;
    word1  <= addr_word;
  end

  // Macro read, stage 2
  logic [127:0] data2;
  logic [3:0]   exp2;

  always_ff @(posedge clk) begin
    if (read1) begin
      data2 <= memory[kv1][index1][word1];
      exp2  <= exponent[kv1][index1];
    end
  end

  // Read register, stage 3, and output register, stage 4
  logic [127:0] data3;
  logic [3:0]   exp3;

  always_ff @(posedge clk) begin
    data3     <= data2;
    exp3      <= exp2;
    bank_data <= data3;
    bank_exp  <= exp3;
  end

  // Slot control, stage 1 on to stage 8
  logic [8:1] pass_delay;
  logic [8:1] pass_last_delay;

  always_ff @(posedge clk) begin
    pass_delay      <= {pass_delay[7:1], slot_pass};
    pass_last_delay <= {pass_last_delay[7:1], !rst && slot_valid && slot_pass_last};
  end

  // Crossbar input register, stage 7
  logic         cross_valid;
  logic [127:0] cross_data;
  logic [3:0]   cross_exp;
  logic [2:0]   cross_source;
  logic [6:0]   cross_index;
  logic [2:0]   cross_word;
  logic         cross_token_valid;

  always_ff @(posedge clk) begin
    cross_valid       <= !rst && xin_valid;
    cross_data        <= xin_data;
    cross_exp         <= xin_exp;
    cross_source      <= xin_source;
    cross_index       <= xin_index;
    cross_word        <= xin_word;
    cross_token_valid <= xin_token_valid;
  end

  // Lane operand register, stage 8
  logic         op_valid;
  logic         op_pass;
  logic [127:0] op_data;
  logic [3:0]   op_exp;
  logic [2:0]   op_source;
  logic [6:0]   op_index;
  logic [2:0]   op_word;
  logic         op_token_valid;
  logic         op_pass_last;

  always_ff @(posedge clk) begin
    op_valid       <= !rst && cross_valid;
    op_pass        <= pass_delay[7];
    op_data        <= cross_data;
    op_exp         <= cross_exp;
    op_source      <= cross_source;
    op_index       <= cross_index;
    op_word        <= cross_word;
    op_token_valid <= cross_token_valid;
    op_pass_last   <= !rst && pass_last_delay[7];
  end

  // Answer the end of a pass after a fixed delay
  int done_countdown;

  always_ff @(posedge clk) begin
    pass_done <= 1'b0;
    if (rst) begin
      done_countdown <= 0;
    end
    else if (op_valid && op_pass_last) begin
      done_countdown <= op_pass ? VALUE_DONE_DELAY : SCORE_DONE_DELAY;
    end
    else if (done_countdown == 1) begin
      pass_done      <= 1'b1;
      done_countdown <= 0;
    end
    else if (done_countdown > 1) begin
      done_countdown <= done_countdown - 1;
    end
  end

  // Query registers and step latch
  logic [WORDS-1:0][127:0] query_word;
  logic [WORDS-1:0][7:0]   query_exp;
  logic         step_start_q;
  logic [31:0]  step_scale;
  logic [15:0]  step_tag;
  logic [2:0]   tile_number;

  always_ff @(posedge clk) begin
    step_start_q <= !rst && step_start;
    if (!rst && qry_valid) begin
      query_word[qry_word] <= qry_data;
      query_exp[qry_word]  <= qry_exp;
    end
    if (step_start_q) begin
      step_scale <= cfg_scale;
      step_tag   <= {query_exp[0], query_word[0][7:0]};
    end
  end

  // Keep the step's tag for its drain from the start of its value pass, which
  // follows the previous drain, while the next step may already have started
  logic        value_started;
  logic [15:0] drain_tag;

  always_ff @(posedge clk) begin
    if (rst || step_start) begin
      value_started <= 1'b0;
    end
    else if (slot_valid && slot_pass && !value_started) begin
      value_started <= 1'b1;
      drain_tag     <= step_tag;
    end
  end

  // Learn the tile number from the first slot of a step, where tile T reads source T
  logic learn;

  always_ff @(posedge clk) begin
    if (rst) begin
      learn <= 1'b0;
    end
    else if (step_start) begin
      learn <= 1'b1;
    end
    else if (learn && slot_valid) begin
      learn       <= 1'b0;
      tile_number <= slot_source;
    end
  end

  // Drain one beat per advance after a fixed delay
  logic             drain_start_q;
  logic             drain_advance_q;
  logic [5:0]       drain_beat;
  logic [15:0]      drain_count;
  logic [DRAIN_LATENCY-3:0]       beat_delay_valid;
  logic [DRAIN_LATENCY-3:0][63:0] beat_delay_data;

  always_ff @(posedge clk) begin
    drain_start_q   <= !rst && drain_start;
    drain_advance_q <= !rst && drain_advance;
    if (rst) begin
      drain_beat  <= '0;
      drain_count <= '0;
    end
    else if (drain_start_q) begin
      drain_beat  <= '0;
      drain_count <= drain_count + 16'd1;
    end
    else if (drain_advance_q) begin
      drain_beat <= drain_beat + 6'd1;
    end
    beat_delay_valid <= {beat_delay_valid[DRAIN_LATENCY-4:0], !rst && drain_advance_q};
    beat_delay_data  <= {beat_delay_data[DRAIN_LATENCY-4:0], {drain_tag, drain_count, 13'd0, tile_number, 10'd0, drain_beat}};
    res_valid        <= !rst && beat_delay_valid[DRAIN_LATENCY-3];
    res_data         <= beat_delay_data[DRAIN_LATENCY-3];
  end

endmodule
