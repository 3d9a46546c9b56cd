// Query registers

module query_regs
  import attn_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // Query bus
  input  logic                      qry_valid,
  input  logic [2:0]                qry_word,
  input  logic [127:0]              qry_data,
  input  logic [7:0]                qry_exp,

  // Head query
  output logic [WORDS-1:0][127:0]   query_word,
  output logic [WORDS-1:0][7:0]     query_exp,
  output logic [7:0]                emax
);

  // Input register
  logic         load_valid;
  logic [2:0]   load_word;
  logic [127:0] load_data;
  logic [7:0]   load_exp;
  logic         load_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid <= 1'b0;
    end
    else begin
      load_valid <= qry_valid;
    end
  end

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (qry_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_word <= qry_word;
    load_data <= qry_data;
    load_exp  <= qry_exp;
  end

  // Word registers
  for (genvar word = 0; word < WORDS; word++) begin : gen_word
    logic         word_clk;
    logic [127:0] word_data;
    logic [7:0]   word_exp;

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      ((load_valid && load_word == 3'(word)) | rst),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_data <= load_data;
      word_exp  <= load_exp;
    end

    assign query_word[word] = word_data;
    assign query_exp[word]  = word_exp;
  end

  // Head exponent
  // Restart the maximum at word 0, since the words of a query always arrive
  // in order 0 to 7. A comparison tree over all eight exponents would need
  // more than one cycle.
  logic emax_clk;

  clock_gate u_emax_gate (
    .clk         (clk),
    .enable      (load_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (emax_clk)
  );

  always_ff @(posedge emax_clk) begin
    if (load_word == 3'd0 || load_exp > emax) begin
      emax <= load_exp;
    end
  end

endmodule
