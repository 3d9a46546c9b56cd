// Bank port

module bank_port
  import attn_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Bank address, stage 0
  input  logic         addr_valid,
  input  logic         addr_kv,
  input  logic [6:0]   addr_index,
  input  logic [2:0]   addr_word,

  // Write bus
  input  logic         wr_valid,
  input  logic         wr_kv,
  input  logic [1:0]   wr_beat,
  input  logic [6:0]   wr_index,
  input  logic [255:0] wr_data,
  input  logic [3:0]   wr_exp,

  // Bank data, stage 4
  output logic [127:0] bank_data,
  output logic [3:0]   bank_exp
);

  localparam int MACROS = 8;

  // Address register, stage 1
  logic         read_valid;
  logic         read_kv;
  logic [6:0]   read_index;
  logic [2:0]   read_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end
    else begin
      read_valid <= addr_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_kv    <= addr_kv;
    read_index <= addr_index;
    read_word  <= addr_word;
  end

  // Write register
  logic         write_valid;
  logic         write_kv;
  logic [1:0]   write_beat;
  logic [6:0]   write_index;
  logic [255:0] write_data;
  logic [3:0]   write_exp;
  logic         write_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end
    else begin
      write_valid <= wr_valid;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_kv    <= wr_kv;
    write_beat  <= wr_beat;
    write_index <= wr_index;
    write_data  <= wr_data;
    write_exp   <= wr_exp;
  end

  // Macro address
  // Writes and reads never meet, because the sequencer grants appends only
  // between passes. A write wins if they ever do.
  logic [7:0] macro_address;

  assign macro_address = write_valid ? {write_index, write_beat[1]} : {read_index, read_word[2]};

  // Macro row: K in 0 to 3, V in 4 to 7
  logic [MACROS-1:0]        chip_enable;
  logic [MACROS-1:0]        write_enable;
  logic [MACROS-1:0][127:0] read_data;

  for (genvar macro = 0; macro < MACROS; macro++) begin : gen_macro
    localparam logic [2:0] MACRO_ID = 3'(macro);

    logic read_hit;
    logic write_hit;

    // Decode the macro of a read word
    assign read_hit = read_valid && ({read_kv, read_word[1:0]} == MACRO_ID);

    // Decode the macro pair of an append beat
    assign write_hit = write_valid && (write_kv == MACRO_ID[2]) && (write_beat[0] == MACRO_ID[1]);

    assign chip_enable[macro]  = read_hit | write_hit;
    assign write_enable[macro] = write_hit;

    // Even macros take the beat's first word
    bank_ram u_ram (
      .clk          (clk),
      .chip_enable  (chip_enable[macro]),
      .write_enable (write_enable[macro]),
      .address      (macro_address),
      .write_data   (write_data[128*(macro % 2) +: 128]),
      .read_data    (read_data[macro])
    );
  end

  // Block exponents
  logic [3:0] key_exponent   [BANK_TOKENS];
  logic [3:0] value_exponent [BANK_TOKENS];

  // Store the exponent with beat 0
  always_ff @(posedge clk) begin
    if (write_valid && write_beat == 2'd0 && !write_kv) begin
      key_exponent[write_index] <= write_exp;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid && write_beat == 2'd0 && write_kv) begin
      value_exponent[write_index] <= write_exp;
    end
  end

  // Macro read, stage 2
  logic [2:0] read_select;
  logic [3:0] read_exp;

  always_ff @(posedge clk) begin
    read_select <= {read_kv, read_word[1:0]};
  end

  // Look up the token exponent beside the macro read
  always_ff @(posedge clk) begin
    if (read_kv) begin
      read_exp <= value_exponent[read_index];
    end
    else begin
      read_exp <= key_exponent[read_index];
    end
  end

  // Bank read register, stage 3
  logic [127:0] selected_data;
  logic [3:0]   selected_exp;

  always_ff @(posedge clk) begin
    selected_data <= read_data[read_select];
    selected_exp  <= read_exp;
  end

  // Bank output register, stage 4
  always_ff @(posedge clk) begin
    bank_data <= selected_data;
    bank_exp  <= selected_exp;
  end

endmodule
