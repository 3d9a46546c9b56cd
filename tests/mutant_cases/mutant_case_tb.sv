// Directed tile testbench

`timescale 1ns / 1ps

module mutant_case_tb;

  import attn_pkg::*;

  localparam int LINE_BITS  = 629;
  localparam int MAX_CYCLES = 4096;

  logic clk = 1'b0;

  always #0.625 clk = ~clk;

  // Tile inputs, in the order of a stimulus line
  logic         rst_n;
  logic         scan_en;
  logic         scan_mode;
  logic [3:0]   scan_in;
  logic         addr_valid;
  logic         addr_kv;
  logic [6:0]   addr_index;
  logic [2:0]   addr_word;
  logic         slot_valid;
  logic         slot_pass;
  logic [2:0]   slot_source;
  logic [6:0]   slot_index;
  logic [2:0]   slot_word;
  logic         slot_token_valid;
  logic         slot_pass_last;
  logic         xin_valid;
  logic [127:0] xin_data;
  logic [3:0]   xin_exp;
  logic [2:0]   xin_source;
  logic [6:0]   xin_index;
  logic [2:0]   xin_word;
  logic         xin_token_valid;
  logic         wr_valid;
  logic         wr_kv;
  logic [1:0]   wr_beat;
  logic [6:0]   wr_index;
  logic [255:0] wr_data;
  logic [3:0]   wr_exp;
  logic         qry_valid;
  logic [2:0]   qry_word;
  logic [127:0] qry_data;
  logic [7:0]   qry_exp;
  logic         step_start;
  logic [31:0]  cfg_scale;
  logic         drain_start;
  logic         drain_advance;

  // Tile outputs
  logic [3:0]   scan_out;
  logic [127:0] bank_data;
  logic [3:0]   bank_exp;
  logic         pass_done;
  logic         res_valid;
  logic [63:0]  res_data;

  logic [LINE_BITS-1:0] stimulus [0:MAX_CYCLES-1];
  logic [LINE_BITS-1:0] line;

  assign {rst_n, scan_en, scan_mode, scan_in,
          addr_valid, addr_kv, addr_index, addr_word,
          slot_valid, slot_pass, slot_source, slot_index, slot_word, slot_token_valid, slot_pass_last,
          xin_valid, xin_data, xin_exp, xin_source, xin_index, xin_word, xin_token_valid,
          wr_valid, wr_kv, wr_beat, wr_index, wr_data, wr_exp,
          qry_valid, qry_word, qry_data, qry_exp,
          step_start, cfg_scale, drain_start, drain_advance} = line;

  bank_tile u_tile (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .addr_valid       (addr_valid),
    .addr_kv          (addr_kv),
    .addr_index       (addr_index),
    .addr_word        (addr_word),
    .slot_valid       (slot_valid),
    .slot_pass        (slot_pass),
    .slot_source      (slot_source),
    .slot_index       (slot_index),
    .slot_word        (slot_word),
    .slot_token_valid (slot_token_valid),
    .slot_pass_last   (slot_pass_last),
    .bank_data        (bank_data),
    .bank_exp         (bank_exp),
    .xin_valid        (xin_valid),
    .xin_data         (xin_data),
    .xin_exp          (xin_exp),
    .xin_source       (xin_source),
    .xin_index        (xin_index),
    .xin_word         (xin_word),
    .xin_token_valid  (xin_token_valid),
    .wr_valid         (wr_valid),
    .wr_kv            (wr_kv),
    .wr_beat          (wr_beat),
    .wr_index         (wr_index),
    .wr_data          (wr_data),
    .wr_exp           (wr_exp),
    .qry_valid        (qry_valid),
    .qry_word         (qry_word),
    .qry_data         (qry_data),
    .qry_exp          (qry_exp),
    .step_start       (step_start),
    .cfg_scale        (cfg_scale),
    .drain_start      (drain_start),
    .drain_advance    (drain_advance),
    .pass_done        (pass_done),
    .res_valid        (res_valid),
    .res_data         (res_data)
  );

  string stimulus_file;
  string trace_file;
  int    cycles;
  int    trace;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("mutant_case_tb: give +stimulus=FILE +trace=FILE +cycles=N");
      $fatal(1);
    end
    if (cycles <= 0 || cycles > MAX_CYCLES) begin
      $display("mutant_case_tb: %0d cycles is outside 1 to %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $display("mutant_case_tb: cannot write %0s", trace_file);
      $fatal(1);
    end
    $display("mutant_case_tb: %0d cycles from %0s", cycles, stimulus_file);

    // Apply line N before rising edge N and record the outputs after it
    line = stimulus[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $fdisplay(trace, "%0d %h %h %h %h %h %h", cycle, scan_out, bank_data, bank_exp, pass_done,
                res_valid, res_data);
      if (cycle + 1 < cycles) begin
        line = stimulus[cycle + 1];
      end
    end
    $fclose(trace);
    $display("mutant_case_tb: done, trace in %0s", trace_file);
    $finish;
  end

endmodule
