// Step control and append arbiter

module step_control
  import attn_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  // Query and append
  input  logic             query_held,
  output logic             query_take,
  output logic             score_active,
  input  logic             token_done,
  input  logic             token_sink,
  input  logic             token_decode,
  input  logic             frame_drop,
  input  logic             frame_drop_sink,
  input  logic             append_at_boundary,
  input  logic             bus_activity,
  output logic             append_open,

  // Commands from the registers
  input  logic             clear_command,
  input  logic             flush_command,

  // Window contents
  output logic [8:0]       window_pointer,
  output logic             window_full,
  output logic             empty_mark,
  output logic [4:0]       sink_count,
  output logic             sink_mode,

  // Passes
  input  logic [BANKS-1:0] pass_done,
  output logic             pass_start,
  output logic             pass_kind,
  output logic             step_start,

  // Result drain
  input  logic             drain_busy,
  output logic             drain_request,

  // Status
  output logic             step_active,
  output logic             clear_pending,
  output logic             decode_waiting
);

  // Bus quiet time before a step starts
  // step_start leaves at least QUIET_CYCLES + 2 cycles after the last query
  // word or append beat on the tile buses, so the tiles have stored both and
  // settled their head exponent before they latch it.
  localparam int QUIET_CYCLES = 1;

  typedef enum logic [1:0] {
    IDLE,
    SCORE,
    VALUE_WAIT,
    VALUE
  } step_state_t;

  step_state_t state;

  // Tile pass_done receivers
  logic [BANKS-1:0] pass_done_q;
  logic [BANKS-1:0] done_seen;
  logic             all_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_done_q <= '0;
    end
    else begin
      pass_done_q <= pass_done;
    end
  end

  assign all_done = &(done_seen | pass_done_q);

  // Count quiet cycles on the query and write buses
  logic [0:0] quiet_count;
  logic       quiet;

  always_ff @(posedge clk) begin
    if (reset) begin
      quiet_count <= '0;
    end
    else if (bus_activity) begin
      quiet_count <= 1'(QUIET_CYCLES);
    end
    else if (!quiet) begin
      quiet_count <= quiet_count - 1'd1;
    end
  end

  assign quiet = quiet_count == '0;

  // Start passes
  logic start_score;
  logic start_value;

  assign start_score   = state == IDLE && query_held && decode_waiting && quiet && !flush_command;
  assign start_value   = (state == VALUE_WAIT || (state == SCORE && all_done)) && !drain_busy;
  assign query_take    = start_score;
  assign pass_start    = start_score || start_value;
  assign pass_kind     = start_value;
  assign drain_request = state == VALUE && all_done;

  // Advance the step
  always_ff @(posedge clk) begin
    if (reset) begin
      state      <= IDLE;
      done_seen  <= '0;
      step_start <= 1'b0;
    end
    else begin
      step_start <= start_score;
      if (pass_start) begin
        done_seen <= '0;
      end
      else begin
        done_seen <= done_seen | pass_done_q;
      end
      case (state)
        IDLE: begin
          if (start_score) begin
            state <= SCORE;
          end
        end
        SCORE: begin
          if (start_value) begin
            state <= VALUE;
          end
          else if (all_done) begin
            state <= VALUE_WAIT;
          end
        end
        VALUE_WAIT: begin
          if (start_value) begin
            state <= VALUE;
          end
        end
        default: begin
          if (all_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign score_active = state == SCORE;
  assign step_active  = state != IDLE;
  assign append_open  = state == IDLE && !decode_waiting && !clear_pending;

  // Pair a decode append with the held query
  always_ff @(posedge clk) begin
    if (reset) begin
      decode_waiting <= 1'b0;
    end
    else if (flush_command || start_score) begin
      decode_waiting <= 1'b0;
    end
    else if (token_done && token_decode) begin
      decode_waiting <= 1'b1;
    end
  end

  // Apply a clear between steps at an append frame boundary
  logic apply_clear;

  assign apply_clear = clear_pending && state == IDLE && !decode_waiting && append_at_boundary;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_pending <= 1'b0;
    end
    else if (clear_command) begin
      clear_pending <= 1'b1;
    end
    else if (apply_clear) begin
      clear_pending <= 1'b0;
    end
  end

  // Count stored tokens and mark a slot lost to a dropped frame
  always_ff @(posedge clk) begin
    if (reset || apply_clear) begin
      window_pointer <= '0;
      window_full    <= 1'b0;
      empty_mark     <= 1'b0;
      sink_count     <= '0;
    end
    else if (token_done) begin
      if (token_sink) begin
        sink_count <= sink_count + 5'd1;
      end
      else begin
        window_pointer <= window_pointer + 9'd1;
        empty_mark     <= 1'b0;
        if (window_pointer == 9'(WINDOW_TOKENS - 1)) begin
          window_full <= 1'b1;
        end
      end
    end
    else if (frame_drop && !frame_drop_sink && window_full) begin
      empty_mark <= 1'b1;
    end
  end

  assign sink_mode = sink_count != 5'(SINK_TOKENS);

endmodule
