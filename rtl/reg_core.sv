// Core-side registers

module reg_core
  import attn_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // Access from the register domain
  input  logic        request,
  input  logic        write_enable,
  input  logic [5:0]  address,
  input  logic [31:0] write_data,
  output logic        acknowledge,
  output logic [31:0] read_data,

  // Configuration and commands
  output logic [31:0] scale,
  output logic        clear_command,
  output logic        flush_command,

  // Status sources
  input  logic [5:0]  status,
  input  logic [9:0]  window_fill,
  input  logic [4:0]  sink_count,
  input  logic        step_done,
  input  logic        query_drop,
  input  logic        append_drop
);

  localparam logic [5:0] ADDRESS_ID      = 6'h00;
  localparam logic [5:0] ADDRESS_PARAM   = 6'h01;
  localparam logic [5:0] ADDRESS_CONTROL = 6'h02;
  localparam logic [5:0] ADDRESS_SCALE   = 6'h03;
  localparam logic [5:0] ADDRESS_STATUS  = 6'h04;
  localparam logic [5:0] ADDRESS_FILL    = 6'h05;
  localparam logic [5:0] ADDRESS_STEPS   = 6'h06;
  localparam logic [5:0] ADDRESS_DROPS   = 6'h07;

  localparam logic [31:0] PARAM_VALUE = {16'(WINDOW_TOKENS), 8'(BANKS), 8'(LANES)};

  // Synchronize the request
  logic request_sync;

  sync_2ff u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // Take a request only after seeing it low since reset
  // A request that was up across a core reset was already ended with an
  // error on the register side, so it must not be performed late.
  logic armed;
  logic take;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
    end
    else if (!request_sync) begin
      armed <= 1'b1;
    end
  end

  assign take = armed && request_sync && !acknowledge;

  // Counters
  logic [31:0] steps;
  logic [15:0] query_drops;
  logic [15:0] append_drops;

  always_ff @(posedge clk) begin
    if (reset) begin
      steps        <= '0;
      query_drops  <= '0;
      append_drops <= '0;
    end
    else begin
      if (step_done) begin
        steps <= steps + 32'd1;
      end
      if (query_drop && query_drops != 16'hFFFF) begin
        query_drops <= query_drops + 16'd1;
      end
      if (append_drop && append_drops != 16'hFFFF) begin
        append_drops <= append_drops + 16'd1;
      end
    end
  end

  // Select the read value
  logic [31:0] read_value;

  always_comb begin
    case (address)
      ADDRESS_ID:     read_value = BLOCK_ID;
      ADDRESS_PARAM:  read_value = PARAM_VALUE;
      ADDRESS_SCALE:  read_value = scale;
      ADDRESS_STATUS: read_value = {26'd0, status};
      ADDRESS_FILL:   read_value = {11'd0, sink_count, 6'd0, window_fill};
      ADDRESS_STEPS:  read_value = steps;
      ADDRESS_DROPS:  read_value = {append_drops, query_drops};
      default:        read_value = '0;
    endcase
  end

  // Perform the access and acknowledge until the request falls
  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge   <= 1'b0;
      read_data     <= '0;
      scale         <= SCALE_RESET;
      clear_command <= 1'b0;
      flush_command <= 1'b0;
    end
    else begin
      clear_command <= 1'b0;
      flush_command <= 1'b0;
      if (take) begin
        acknowledge <= 1'b1;
        read_data   <= write_enable ? '0 : read_value;
        if (write_enable && address == ADDRESS_CONTROL) begin
          clear_command <= write_data[0];
          flush_command <= write_data[1];
        end
        if (write_enable && address == ADDRESS_SCALE) begin
          scale <= {1'b0, write_data[30:0]};
        end
      end
      else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

endmodule
