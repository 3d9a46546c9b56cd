// Append path

module append_path
  import attn_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // Append port
  input  logic             kv_valid,
  output logic             kv_ready,
  input  logic [255:0]     kv_data,
  input  logic [3:0]       kv_exp,
  input  logic             kv_prefill,
  input  logic             kv_last,

  // Window state
  input  logic             append_open,
  input  logic             sink_mode,
  input  logic [8:0]       window_pointer,
  input  logic [3:0]       sink_token,

  // Frame events
  output logic             token_done,
  output logic             token_sink,
  output logic             token_decode,
  output logic             frame_drop,
  output logic             frame_drop_sink,
  output logic             at_boundary,
  output logic             write_activity,

  // Write bus to the tiles
  output logic [BANKS-1:0] wr_valid,
  output logic             wr_kv,
  output logic [1:0]       wr_beat,
  output logic [6:0]       wr_index,
  output logic [255:0]     wr_data,
  output logic [3:0]       wr_exp,

  // Sink store write
  output logic             sink_write_valid,
  output logic [7:0]       sink_write_address,
  output logic [127:0]     sink_write_data,
  output logic             sink_exp_valid,
  output logic             sink_exp_kv,
  output logic [3:0]       sink_exp_token,
  output logic [3:0]       sink_exp_value
);

  localparam logic [2:0] LAST_BEAT = 3'd7;

  // Frame position at the port
  logic [2:0] beat_count;
  logic       discarding;
  logic       prefill_frame;
  logic       accept;

  assign accept = kv_valid && kv_ready;

  logic [2:0] beat_count_next;
  logic       discarding_next;
  logic       mid_frame_next;
  logic       decode_last;

  // Count beats
  // A frame without its last flag on beat 7 is dropped there, and the beats
  // that follow are discarded up to the next last flag.
  always_comb begin
    beat_count_next = beat_count;
    discarding_next = discarding;
    if (accept) begin
      if (kv_last) begin
        beat_count_next = '0;
        discarding_next = 1'b0;
      end
      else if (discarding || beat_count == LAST_BEAT) begin
        discarding_next = 1'b1;
      end
      else begin
        beat_count_next = beat_count + 3'd1;
      end
    end
    mid_frame_next = beat_count_next != '0 || discarding_next;
    decode_last    = accept && kv_last && beat_count == LAST_BEAT && !discarding && !prefill_frame;
  end

  // Beat in the input register
  logic        beat_valid;
  logic        second_half;
  logic        decode_event;

  // Lower ready for the second word of a sink beat and after a decode append
  always_ff @(posedge clk) begin
    if (reset) begin
      kv_ready <= 1'b0;
    end
    else begin
      kv_ready <= (mid_frame_next || append_open) && !(accept && sink_mode) && !decode_last && !decode_event;
    end
  end

  // Track the frame at the port
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_count    <= '0;
      discarding    <= 1'b0;
      prefill_frame <= 1'b0;
    end
    else begin
      beat_count <= beat_count_next;
      discarding <= discarding_next;
      if (accept && beat_count == '0 && !discarding) begin
        prefill_frame <= kv_prefill;
      end
    end
  end

  // Input register
  logic [255:0] beat_data;
  logic [3:0]   beat_exp;
  logic         beat_last;
  logic [2:0]   beat_number;
  logic         beat_discard;
  logic         beat_sink;
  logic [3:0]   beat_token;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end
    else begin
      beat_valid <= accept;
    end
  end

  // Load while ready, and hold a sink beat for its second word
  logic input_clk;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (kv_ready || reset),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    beat_data    <= kv_data;
    beat_exp     <= kv_exp;
    beat_last    <= kv_last;
    beat_number  <= beat_count;
    beat_discard <= discarding;
    beat_sink    <= sink_mode;
    beat_token   <= sink_token;
  end

  // Classify the beat
  logic beat_good;
  logic beat_bad;

  assign beat_good = beat_valid && !beat_discard && (beat_last == (beat_number == LAST_BEAT));
  assign beat_bad  = beat_valid && !beat_discard && (beat_last != (beat_number == LAST_BEAT));

  // Report frame events to the step control
  assign token_done      = beat_good && beat_number == LAST_BEAT;
  assign token_sink      = beat_sink;
  assign token_decode    = !prefill_frame;
  assign frame_drop      = beat_bad;
  assign frame_drop_sink = beat_sink;
  assign decode_event    = token_done && !prefill_frame;
  // Report a boundary only while no beat can be taken
  // A clear applied on the edge that takes beat 0 would split the frame.
  assign at_boundary     = beat_count == '0 && !discarding && !beat_valid && !second_half && !kv_ready;

  // Write a window beat to the tile of the token's bank
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    always_ff @(posedge clk) begin
      if (reset) begin
        wr_valid[bank] <= 1'b0;
      end
      else begin
        wr_valid[bank] <= beat_good && !beat_sink && window_pointer[1:0] == 2'(bank);
      end
    end
  end

  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      ((beat_good && !beat_sink) || reset),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_kv    <= beat_number[2];
    wr_beat  <= beat_number[1:0];
    wr_index <= window_pointer[8:2];
    wr_data  <= beat_data;
    wr_exp   <= beat_exp;
  end

  // Write a sink beat as two words on consecutive cycles
  always_ff @(posedge clk) begin
    if (reset) begin
      second_half <= 1'b0;
    end
    else begin
      second_half <= beat_good && beat_sink;
    end
  end

  assign sink_write_valid   = (beat_good && beat_sink) || second_half;
  assign sink_write_address = {beat_number[2], beat_token, beat_number[1:0], second_half};
  assign sink_write_data    = second_half ? beat_data[255:128] : beat_data[127:0];
  assign sink_exp_valid     = beat_good && beat_sink && beat_number[1:0] == 2'd0;
  assign sink_exp_kv        = beat_number[2];
  assign sink_exp_token     = beat_token;
  assign sink_exp_value     = beat_exp;

  // Flag traffic towards the banks and the sink store
  assign write_activity = beat_valid || second_half || wr_valid != '0;

endmodule
