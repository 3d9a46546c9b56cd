// Query intake

module query_intake
  import attn_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  // Query port
  input  logic             q_valid,
  output logic             q_ready,
  input  logic [255:0]     q_data,
  input  logic             q_last,

  // Step interface
  input  logic             flush,
  input  logic             query_take,
  input  logic             score_active,
  output logic             query_held,
  output logic             query_drop,
  output logic             query_activity,

  // Query bus to the tiles
  output logic [BANKS-1:0] qry_valid,
  output logic [2:0]       qry_word,
  output logic [127:0]     qry_data,
  output logic [7:0]       qry_exp
);

  localparam int         VALUES    = 16;
  localparam logic [4:0] LAST_BEAT = 5'd31;

  // Frame position at the port
  logic [4:0] beat_count;
  logic       discarding;
  logic       accept;
  logic       good_last;
  logic       query_pending;

  assign accept    = q_valid && q_ready;
  assign good_last = accept && q_last && !discarding && beat_count == LAST_BEAT;

  // Count beats
  // A frame without its last flag on beat 31 is dropped there, and the beats
  // that follow are discarded up to the next last flag.
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      beat_count <= '0;
      discarding <= 1'b0;
    end
    else if (accept) begin
      if (q_last) begin
        beat_count <= '0;
        discarding <= 1'b0;
      end
      else if (discarding || beat_count == LAST_BEAT) begin
        discarding <= 1'b1;
      end
      else begin
        beat_count <= beat_count + 5'd1;
      end
    end
  end

  // Hold off the next frame from a complete query until its step's score pass ends
  always_ff @(posedge clk) begin
    if (reset) begin
      q_ready <= 1'b0;
    end
    else begin
      q_ready <= !(query_held || query_pending || good_last || score_active);
    end
  end

  // Input register
  logic [255:0] beat_data;
  logic         beat_valid;
  logic         beat_last;
  logic [4:0]   beat_number;
  logic         beat_discard;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end
    else begin
      beat_valid <= accept && !flush;
    end
  end

  // Load every cycle; beat_valid marks a transfer
  always_ff @(posedge clk) begin
    beat_data    <= q_data;
    beat_last    <= q_last;
    beat_number  <= beat_count;
    beat_discard <= discarding;
  end

  // Classify the beat
  logic word_good;
  logic frame_good;

  assign word_good  = beat_valid && !beat_discard && (beat_last == (beat_number == LAST_BEAT));
  assign frame_good = word_good && beat_number == LAST_BEAT;
  assign query_drop = beat_valid && !beat_discard && (beat_last != (beat_number == LAST_BEAT));

  // Word flags through the conversion stages 2 to 6
  localparam int STAGES = 5;

  logic [STAGES-1:1]      stage_valid;
  logic [STAGES:1]        stage_complete;
  logic [STAGES-1:1][4:0] stage_number;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      stage_valid    <= '0;
      stage_complete <= '0;
    end
    else begin
      stage_valid    <= {stage_valid[STAGES-2:1], word_good};
      stage_complete <= {stage_complete[STAGES-1:1], frame_good};
    end
  end

  // Carry the beat number for the head and word
  always_ff @(posedge clk) begin
    stage_number <= {stage_number[STAGES-2:1], beat_number};
  end

  // Larger of two exponents
  function automatic logic [7:0] larger(input logic [7:0] left, input logic [7:0] right);
    larger = (left > right) ? left : right;
  endfunction

  // Word exponent, stages 2 to 5
  logic [VALUES-1:0][7:0] exponent_clamped;
  logic [3:0][7:0]        group_max2;
  logic [7:0]             word_exponent3;
  logic [7:0]             word_exponent4;
  logic [7:0]             word_exponent5;

  for (genvar value = 0; value < VALUES; value++) begin : gen_value

    // Clamp exponent 255 to 254
    logic [7:0] exponent1;

    assign exponent1 = beat_data[16*value+7 +: 8];
    assign exponent_clamped[value] = (exponent1 == 8'd255) ? 8'd254 : exponent1;

    // Split the value, stage 2
    logic       sign2;
    logic [7:0] exponent2;
    logic [6:0] mantissa2;

    always_ff @(posedge clk) begin
      sign2     <= beat_data[16*value+15];
      exponent2 <= exponent_clamped[value];
      mantissa2 <= beat_data[16*value +: 7];
    end

    // Wait for the word exponent, stage 3
    logic       sign3;
    logic [7:0] exponent3;
    logic [6:0] mantissa3;

    always_ff @(posedge clk) begin
      sign3     <= sign2;
      exponent3 <= exponent2;
      mantissa3 <= mantissa2;
    end

    // Take the distance below the word exponent, saturated at 8, stage 4
    logic [7:0] distance;
    logic       sign4;
    logic       zero4;
    logic [6:0] mantissa4;
    logic [3:0] distance4;

    assign distance = word_exponent3 - exponent3;

    always_ff @(posedge clk) begin
      sign4     <= sign3;
      zero4     <= exponent3 == 8'd0;
      mantissa4 <= mantissa3;
      distance4 <= (distance > 8'd8) ? 4'd8 : distance[3:0];
    end

    // Shift, round half up and saturate to 127, stage 5
    // The rounding shift by distance + 1 is a shift by distance, an increment and a halving.
    logic [7:0] shifted;
    logic [8:0] rounded;
    logic       sign5;
    logic [6:0] magnitude5;

    assign shifted = {1'b1, mantissa4} >> distance4;
    assign rounded = ({1'b0, shifted} + 9'd1) >> 1;

    always_ff @(posedge clk) begin
      sign5 <= sign4;
      if (zero4) begin
        magnitude5 <= '0;
      end
      else if (rounded > 9'd127) begin
        magnitude5 <= 7'd127;
      end
      else begin
        magnitude5 <= rounded[6:0];
      end
    end

    // Apply the sign on the query bus, stage 6
    always_ff @(posedge clk) begin
      qry_data[8*value +: 8] <= sign5 ? 8'(-{1'b0, magnitude5}) : {1'b0, magnitude5};
    end

  end

  // Find the largest exponent of the word, stages 2 and 3
  for (genvar group = 0; group < 4; group++) begin : gen_group
    always_ff @(posedge clk) begin
      group_max2[group] <= larger(larger(exponent_clamped[4*group], exponent_clamped[4*group+1]),
                                  larger(exponent_clamped[4*group+2], exponent_clamped[4*group+3]));
    end
  end

  always_ff @(posedge clk) begin
    word_exponent3 <= larger(larger(group_max2[0], group_max2[1]), larger(group_max2[2], group_max2[3]));
    word_exponent4 <= word_exponent3;
    word_exponent5 <= word_exponent4;
  end

  // Route the word to its head's tile, stage 6
  for (genvar head = 0; head < BANKS; head++) begin : gen_head
    always_ff @(posedge clk) begin
      if (reset) begin
        qry_valid[head] <= 1'b0;
      end
      else begin
        qry_valid[head] <= stage_valid[STAGES-1] && stage_number[STAGES-1][4:3] == 2'(head);
      end
    end
  end

  always_ff @(posedge clk) begin
    qry_word <= stage_number[STAGES-1][2:0];
    qry_exp  <= word_exponent5;
  end

  // Hold a complete query from its last word on the bus until a step takes it
  logic bus_complete;

  assign bus_complete = stage_complete[STAGES];

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      query_pending <= 1'b0;
      query_held    <= 1'b0;
    end
    else begin
      if (good_last) begin
        query_pending <= 1'b1;
      end
      else if (bus_complete) begin
        query_pending <= 1'b0;
      end
      if (bus_complete) begin
        query_held <= 1'b1;
      end
      else if (query_take) begin
        query_held <= 1'b0;
      end
    end
  end

  // Flag traffic towards the query registers
  assign query_activity = beat_valid || stage_valid != '0 || qry_valid != '0;

endmodule
