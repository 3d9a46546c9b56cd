// Result gather

module result_gather
  import attn_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // Drain control to the tiles
  input  logic                   drain_request,
  output logic                   drain_start,
  output logic                   drain_advance,

  // Tile results
  input  logic [BANKS-1:0]       tile_valid,
  input  logic [BANKS-1:0][63:0] tile_data,

  // Result port
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [255:0]           res_data,
  output logic                   res_last,

  // Status
  output logic                   drain_busy,
  output logic                   result_draining,
  output logic                   step_done
);

  localparam int         DEPTH        = 8;
  localparam logic [5:0] RESULT_BEATS = 6'd32;

  // Tile result receivers
  // The four tiles drain in lockstep, so each beat carries all four heads.
  logic                   receive_valid;
  logic [BANKS-1:0][63:0] receive_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      receive_valid <= 1'b0;
    end
    else begin
      receive_valid <= &tile_valid;
    end
  end

  always_ff @(posedge clk) begin
    receive_data <= tile_data;
  end

  // Beat buffer
  logic [255:0] buffer [DEPTH];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   buffer_count;
  logic         pop;

  // Move the oldest beat to the output register when it is empty or being taken
  // res_ready is used without a register, so that the output register and
  // the buffer see a stall at the same edge as the receiver does.
  assign pop = buffer_count != '0 && (!res_valid || res_ready);

  // Write one entry through its own clock gate
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((receive_valid && write_pointer == 3'(entry)) || reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [255:0] entry_data;

    always_ff @(posedge entry_clk) begin
      entry_data <= receive_data;
    end

    assign buffer[entry] = entry_data;
  end

  // Advance the buffer pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      buffer_count  <= '0;
    end
    else begin
      if (receive_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      buffer_count <= buffer_count + 4'(receive_valid) - 4'(pop);
    end
  end

  // Release beats against free buffer entries
  // A credit covers one entry, so the tiles never deliver a beat that the
  // buffer cannot take, whatever the drain latency inside the tile.
  logic [3:0] credits;
  logic [5:0] advance_count;
  logic [5:0] receive_count;
  logic       issue;

  assign issue = drain_busy && advance_count != RESULT_BEATS && credits != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_start   <= 1'b0;
      drain_advance <= 1'b0;
      drain_busy    <= 1'b0;
      credits       <= 4'(DEPTH);
      advance_count <= '0;
      receive_count <= '0;
    end
    else begin
      drain_start   <= drain_request;
      drain_advance <= issue;
      credits       <= credits - 4'(issue) + 4'(pop);
      if (drain_request) begin
        drain_busy    <= 1'b1;
        advance_count <= '0;
        receive_count <= '0;
      end
      else begin
        if (issue) begin
          advance_count <= advance_count + 6'd1;
        end
        if (receive_valid) begin
          receive_count <= receive_count + 6'd1;
        end
        if (receive_valid && receive_count == RESULT_BEATS - 6'd1) begin
          drain_busy <= 1'b0;
        end
      end
    end
  end

  // Output register, counting beats to mark the last
  logic [4:0] output_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid    <= 1'b0;
      res_last     <= 1'b0;
      output_count <= '0;
    end
    else if (pop) begin
      res_valid    <= 1'b1;
      res_last     <= output_count == 5'd31;
      output_count <= output_count + 5'd1;
    end
    else if (res_ready) begin
      res_valid <= 1'b0;
      res_last  <= 1'b0;
    end
  end

  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop || reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    res_data <= buffer[read_pointer];
  end

  assign step_done       = res_valid && res_ready && res_last;
  assign result_draining = drain_busy || buffer_count != '0 || res_valid;

endmodule
