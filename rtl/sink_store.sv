// Sink token store

module sink_store
  import attn_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Read request, stage 0
  input  logic         read_valid,
  input  logic         read_kv,
  input  logic [3:0]   read_token,
  input  logic [2:0]   read_word,

  // Word write from the append path
  input  logic         write_valid,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,

  // Block exponent write
  input  logic         exp_write_valid,
  input  logic         exp_write_kv,
  input  logic [3:0]   exp_write_token,
  input  logic [3:0]   exp_write_value,

  // Read word, stage 4
  output logic [127:0] read_data,
  output logic [3:0]   read_exp
);

  // Block exponents of the sink tokens, K then V
  logic [3:0] exponent [2*SINK_TOKENS];

  always_ff @(posedge clk) begin
    if (exp_write_valid) begin
      exponent[{exp_write_kv, exp_write_token}] <= exp_write_value;
    end
  end

  // Address register, stage 1
  // Reads and writes never meet, because appends are written only between passes.
  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [127:0] ram_write_data;
  logic         valid1;
  logic         kv1;
  logic [3:0]   token1;

  always_ff @(posedge clk) begin
    if (reset) begin
      ram_enable <= 1'b0;
      ram_write  <= 1'b0;
      valid1     <= 1'b0;
    end
    else begin
      ram_enable <= read_valid || write_valid;
      ram_write  <= write_valid && !read_valid;
      valid1     <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    ram_address <= read_valid ? {read_kv, read_token, read_word} : write_address;
    kv1         <= read_kv;
    token1      <= read_token;
  end

  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    ram_write_data <= write_data;
  end

  // Macro read, stage 2
  logic [63:0] read_low;
  logic [63:0] read_high;

  sink_ram u_ram_low (
    .clk     (clk),
    .ce_in   (ram_enable),
    .we_in   (ram_write),
    .addr_in (ram_address),
    .wd_in   (ram_write_data[63:0]),
    .rd_out  (read_low)
  );

  sink_ram u_ram_high (
    .clk     (clk),
    .ce_in   (ram_enable),
    .we_in   (ram_write),
    .addr_in (ram_address),
    .wd_in   (ram_write_data[127:64]),
    .rd_out  (read_high)
  );

  logic       valid2;
  logic       kv2;
  logic [3:0] token2;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid2 <= 1'b0;
    end
    else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    kv2    <= kv1;
    token2 <= token1;
  end

  // Read register, stage 3
  logic         valid3;
  logic [127:0] data3;
  logic [3:0]   exp3;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid3 <= 1'b0;
    end
    else begin
      valid3 <= valid2;
    end
  end

  // Load only on a read, since the macro output is undefined after other edges
  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (valid2 || reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    data3 <= {read_high, read_low};
    exp3  <= exponent[{kv2, token2}];
  end

  // Output register, stage 4
  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (valid3 || reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    read_data <= data3;
    read_exp  <= exp3;
  end

endmodule
