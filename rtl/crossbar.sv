// Bank crossbar

module crossbar
  import attn_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  // Slot control, stage 0
  input  logic                    slot_valid,
  input  logic [6:0]              slot_index,
  input  logic [2:0]              slot_word,
  input  logic [BANKS-1:0][2:0]   slot_source,
  input  logic [BANKS-1:0]        slot_token_valid,

  // Source words, stage 4
  input  logic [BANKS-1:0][127:0] bank_data,
  input  logic [BANKS-1:0][3:0]   bank_exp,
  input  logic [127:0]            sink_data,
  input  logic [3:0]              sink_exp,

  // Tile words, stage 6
  output logic [BANKS-1:0]        xin_valid,
  output logic [BANKS-1:0][127:0] xin_data,
  output logic [BANKS-1:0][3:0]   xin_exp,
  output logic [BANKS-1:0][2:0]   xin_source,
  output logic [BANKS-1:0][6:0]   xin_index,
  output logic [BANKS-1:0][2:0]   xin_word,
  output logic [BANKS-1:0]        xin_token_valid
);

  localparam int DELAY = 4;

  // Slot control delay, stages 1 to 4
  logic [DELAY:1]                       delay_valid;
  logic [DELAY:1][6:0]                  delay_index;
  logic [DELAY:1][2:0]                  delay_word;
  logic [DELAY:1][BANKS-1:0][2:0]       delay_source;
  logic [DELAY:1][BANKS-1:0]            delay_token_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      delay_valid <= '0;
    end
    else begin
      delay_valid <= {delay_valid[DELAY-1:1], slot_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_index       <= {delay_index[DELAY-1:1], slot_index};
    delay_word        <= {delay_word[DELAY-1:1], slot_word};
    delay_source      <= {delay_source[DELAY-1:1], slot_source};
    delay_token_valid <= {delay_token_valid[DELAY-1:1], slot_token_valid};
  end

  // Input registers, stage 5
  logic [SOURCES-1:0][127:0]      input_data;
  logic [SOURCES-1:0][3:0]        input_exp;
  logic                           input_valid;
  logic [6:0]                     input_index;
  logic [2:0]                     input_word;
  logic [BANKS-1:0][2:0]          input_source;
  logic [BANKS-1:0]               input_token_valid;
  logic [BANKS-1:0][SOURCES-1:0]  input_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end
    else begin
      input_valid <= delay_valid[DELAY];
    end
  end

  always_ff @(posedge clk) begin
    input_data        <= {sink_data, bank_data};
    input_exp         <= {sink_exp, bank_exp};
    input_index       <= delay_index[DELAY];
    input_word        <= delay_word[DELAY];
    input_source      <= delay_source[DELAY];
    input_token_valid <= delay_token_valid[DELAY];
  end

  for (genvar tile = 0; tile < BANKS; tile++) begin : gen_tile

    // Decode the tile's source into a one-hot select
    for (genvar source = 0; source < SOURCES; source++) begin : gen_decode
      always_ff @(posedge clk) begin
        input_select[tile][source] <= delay_source[DELAY][tile] == 3'(source);
      end
    end

    // Select one source
    logic [SOURCES:0][127:0] data_chain;
    logic [SOURCES:0][3:0]   exp_chain;

    assign data_chain[0] = '0;
    assign exp_chain[0]  = '0;

    for (genvar source = 0; source < SOURCES; source++) begin : gen_select
      assign data_chain[source+1] = data_chain[source] | ({128{input_select[tile][source]}} & input_data[source]);
      assign exp_chain[source+1]  = exp_chain[source] | ({4{input_select[tile][source]}} & input_exp[source]);
    end

    // Output registers, stage 6
    always_ff @(posedge clk) begin
      if (reset) begin
        xin_valid[tile]       <= 1'b0;
        xin_token_valid[tile] <= 1'b0;
      end
      else begin
        xin_valid[tile]       <= input_valid;
        xin_token_valid[tile] <= input_valid && input_token_valid[tile];
      end
    end

    always_ff @(posedge clk) begin
      xin_data[tile]   <= data_chain[SOURCES];
      xin_exp[tile]    <= exp_chain[SOURCES];
      xin_source[tile] <= input_source[tile];
      xin_index[tile]  <= input_index;
      xin_word[tile]   <= input_word;
    end

  end

endmodule
