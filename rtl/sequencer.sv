// Pass sequencer

module sequencer
  import attn_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // Pass request
  input  logic                  pass_start,
  input  logic                  pass_kind,

  // Window contents
  input  logic [8:0]            window_pointer,
  input  logic                  window_full,
  input  logic [4:0]            sink_count,

  // Bank address, stage 0
  output logic                  addr_valid,
  output logic                  addr_kv,
  output logic [6:0]            addr_index,
  output logic [2:0]            addr_word,
  output logic                  pass_last,

  // Slot control of each tile, stage 0
  output logic [BANKS-1:0][2:0] slot_source,
  output logic [BANKS-1:0]      slot_token_valid,

  // Sink store read, stage 0
  output logic                  sink_read
);

  // Pass counters
  logic       running;
  logic       kind;
  logic [6:0] index_count;
  logic [2:0] slot_count;
  logic [2:0] word_count;
  logic       cycle_count;

  // Ends of the counters
  logic phase2;
  logic cycle_last;
  logic word_last;
  logic slot_last;
  logic index_last;

  assign phase2     = index_count >= 7'(PHASE1_ROUNDS);
  assign cycle_last = cycle_count == 1'(WORD_CYCLES - 1);
  assign word_last  = word_count == 3'(WORDS - 1);
  assign slot_last  = phase2 ? slot_count == 3'(BANKS - 1) : slot_count == 3'(SOURCES - 1);
  assign index_last = index_count == 7'(BANK_TOKENS - 1);

  // Step through words, slots and rounds
  always_ff @(posedge clk) begin
    if (reset) begin
      running     <= 1'b0;
      kind        <= 1'b0;
      index_count <= '0;
      slot_count  <= '0;
      word_count  <= '0;
      cycle_count <= 1'b0;
    end
    else if (pass_start) begin
      running     <= 1'b1;
      kind        <= pass_kind;
      index_count <= '0;
      slot_count  <= '0;
      word_count  <= '0;
      cycle_count <= 1'b0;
    end
    else if (running) begin
      cycle_count <= cycle_last ? 1'b0 : cycle_count + 1'b1;
      if (cycle_last) begin
        word_count <= word_count + 3'd1;
        if (word_last) begin
          slot_count <= slot_last ? 3'd0 : slot_count + 3'd1;
          if (slot_last) begin
            index_count <= index_count + 7'd1;
          end
          if (slot_last && index_last) begin
            running <= 1'b0;
          end
        end
      end
    end
  end

  // Rotate sources: five in phase 1, four banks in phase 2
  function automatic logic [2:0] rotate(input logic [2:0] tile, input logic [2:0] slot, input logic banks_only);
    logic [2:0] sum;
    sum = tile + slot;
    if (banks_only) begin
      rotate = {1'b0, sum[1:0]};
    end
    else begin
      rotate = (sum >= 3'(SOURCES)) ? sum - 3'(SOURCES) : sum;
    end
  endfunction

  // Mask tokens not yet written
  // A slot marked empty by a dropped append is never read: a step starts only
  // after its decode append, which fills that slot, so no mask is needed here.
  logic [BANKS-1:0] bank_valid;
  logic             sink_valid;

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    assign bank_valid[bank] = window_full || {index_count, 2'(bank)} < window_pointer;
  end

  assign sink_valid = !phase2 && {1'b0, index_count[3:0]} < sink_count;

  // Pick each tile's source and its token state
  logic [BANKS-1:0][2:0] source_next;
  logic [BANKS-1:0]      token_valid_next;

  for (genvar tile = 0; tile < BANKS; tile++) begin : gen_tile
    logic [2:0] source;

    assign source = rotate(3'(tile), slot_count, phase2);
    assign source_next[tile] = source;
    assign token_valid_next[tile] = (source == 3'(SOURCES - 1)) ? sink_valid : bank_valid[source[1:0]];
  end

  // Issue the word, stage 0
  logic word_issue;

  assign word_issue = running && cycle_count == 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      addr_valid       <= 1'b0;
      addr_kv          <= 1'b0;
      addr_index       <= '0;
      addr_word        <= '0;
      pass_last        <= 1'b0;
      slot_source      <= '0;
      slot_token_valid <= '0;
      sink_read        <= 1'b0;
    end
    else begin
      addr_valid       <= word_issue;
      addr_kv          <= kind;
      addr_index       <= index_count;
      addr_word        <= word_count;
      pass_last        <= word_issue && word_last && slot_last && index_last;
      slot_source      <= source_next;
      slot_token_valid <= token_valid_next & {BANKS{word_issue}};
      sink_read        <= word_issue && !phase2;
    end
  end

endmodule
