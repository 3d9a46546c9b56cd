// Attention engine top level

module attn_engine
  import attn_pkg::*;
(
  // Core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // Query port
  input  logic         q_valid,
  output logic         q_ready,
  input  logic [255:0] q_data,
  input  logic         q_last,

  // Append port
  input  logic         kv_valid,
  output logic         kv_ready,
  input  logic [255:0] kv_data,
  input  logic [3:0]   kv_exp,
  input  logic         kv_prefill,
  input  logic         kv_last,

  // Result port
  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_data,
  output logic         res_last,

  // Register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_we,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_err,

  // Test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  lanes_check u_lanes_check ();

  // Synchronize the core reset
  logic reset_n_sync;
  logic reset;
  logic tile_reset_n;

  sync_2ff u_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (reset_n_sync)
  );

  assign reset = !reset_n_sync;

  // Register the reset for the tiles
  always_ff @(posedge clk) begin
    tile_reset_n <= reset_n_sync;
  end

  // Tile ports
  logic                    addr_valid;
  logic                    addr_kv;
  logic [6:0]              addr_index;
  logic [2:0]              addr_word;
  logic                    slot_pass_last;
  logic [BANKS-1:0][2:0]   slot_source;
  logic [BANKS-1:0]        slot_token_valid;
  logic [BANKS-1:0][127:0] bank_data;
  logic [BANKS-1:0][3:0]   bank_exp;
  logic [BANKS-1:0]        xin_valid;
  logic [BANKS-1:0][127:0] xin_data;
  logic [BANKS-1:0][3:0]   xin_exp;
  logic [BANKS-1:0][2:0]   xin_source;
  logic [BANKS-1:0][6:0]   xin_index;
  logic [BANKS-1:0][2:0]   xin_word;
  logic [BANKS-1:0]        xin_token_valid;
  logic [BANKS-1:0]        wr_valid;
  logic                    wr_kv;
  logic [1:0]              wr_beat;
  logic [6:0]              wr_index;
  logic [255:0]            wr_data;
  logic [3:0]              wr_exp;
  logic [BANKS-1:0]        qry_valid;
  logic [2:0]              qry_word;
  logic [127:0]            qry_data;
  logic [7:0]              qry_exp;
  logic                    step_start;
  logic [31:0]             scale;
  logic                    drain_start;
  logic                    drain_advance;
  logic [BANKS-1:0]        pass_done;
  logic [BANKS-1:0]        tile_res_valid;
  logic [BANKS-1:0][63:0]  tile_res_data;

  // Step control signals
  logic       query_held;
  logic       query_take;
  logic       score_active;
  logic       query_drop;
  logic       query_activity;
  logic       token_done;
  logic       token_sink;
  logic       token_decode;
  logic       frame_drop;
  logic       frame_drop_sink;
  logic       append_at_boundary;
  logic       write_activity;
  logic       append_open;
  logic       clear_command;
  logic       flush_command;
  logic [8:0] window_pointer;
  logic       window_full;
  logic       empty_mark;
  logic [4:0] sink_count;
  logic       sink_mode;
  logic       pass_start;
  logic       pass_kind;
  logic       drain_busy;
  logic       drain_request;
  logic       result_draining;
  logic       step_done;
  logic       step_active;
  logic       clear_pending;
  logic       decode_waiting;
  logic       sink_read;

  // Query intake
  query_intake u_query_intake (
    .clk            (clk),
    .reset          (reset),
    .q_valid        (q_valid),
    .q_ready        (q_ready),
    .q_data         (q_data),
    .q_last         (q_last),
    .flush          (flush_command),
    .query_take     (query_take),
    .score_active   (score_active),
    .query_held     (query_held),
    .query_drop     (query_drop),
    .query_activity (query_activity),
    .qry_valid      (qry_valid),
    .qry_word       (qry_word),
    .qry_data       (qry_data),
    .qry_exp        (qry_exp)
  );

  // Append path
  logic         sink_write_valid;
  logic [7:0]   sink_write_address;
  logic [127:0] sink_write_data;
  logic         sink_exp_valid;
  logic         sink_exp_kv;
  logic [3:0]   sink_exp_token;
  logic [3:0]   sink_exp_value;

  append_path u_append_path (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .kv_valid           (kv_valid),
    .kv_ready           (kv_ready),
    .kv_data            (kv_data),
    .kv_exp             (kv_exp),
    .kv_prefill         (kv_prefill),
    .kv_last            (kv_last),
    .append_open        (append_open),
    .sink_mode          (sink_mode),
    .window_pointer     (window_pointer),
    .sink_token         (sink_count[3:0]),
    .token_done         (token_done),
    .token_sink         (token_sink),
    .token_decode       (token_decode),
    .frame_drop         (frame_drop),
    .frame_drop_sink    (frame_drop_sink),
    .at_boundary        (append_at_boundary),
    .write_activity     (write_activity),
    .wr_valid           (wr_valid),
    .wr_kv              (wr_kv),
    .wr_beat            (wr_beat),
    .wr_index           (wr_index),
    .wr_data            (wr_data),
    .wr_exp             (wr_exp),
    .sink_write_valid   (sink_write_valid),
    .sink_write_address (sink_write_address),
    .sink_write_data    (sink_write_data),
    .sink_exp_valid     (sink_exp_valid),
    .sink_exp_kv        (sink_exp_kv),
    .sink_exp_token     (sink_exp_token),
    .sink_exp_value     (sink_exp_value)
  );

  // Step control
  step_control u_step_control (
    .clk                (clk),
    .reset              (reset),
    .query_held         (query_held),
    .query_take         (query_take),
    .score_active       (score_active),
    .token_done         (token_done),
    .token_sink         (token_sink),
    .token_decode       (token_decode),
    .frame_drop         (frame_drop),
    .frame_drop_sink    (frame_drop_sink),
    .append_at_boundary (append_at_boundary),
    .bus_activity       (query_activity || write_activity),
    .append_open        (append_open),
    .clear_command      (clear_command),
    .flush_command      (flush_command),
    .window_pointer     (window_pointer),
    .window_full        (window_full),
    .empty_mark         (empty_mark),
    .sink_count         (sink_count),
    .sink_mode          (sink_mode),
    .pass_done          (pass_done),
    .pass_start         (pass_start),
    .pass_kind          (pass_kind),
    .step_start         (step_start),
    .drain_busy         (drain_busy),
    .drain_request      (drain_request),
    .step_active        (step_active),
    .clear_pending      (clear_pending),
    .decode_waiting     (decode_waiting)
  );

  // Sequencer
  sequencer u_sequencer (
    .clk              (clk),
    .reset            (reset),
    .pass_start       (pass_start),
    .pass_kind        (pass_kind),
    .window_pointer   (window_pointer),
    .window_full      (window_full),
    .sink_count       (sink_count),
    .addr_valid       (addr_valid),
    .addr_kv          (addr_kv),
    .addr_index       (addr_index),
    .addr_word        (addr_word),
    .pass_last        (slot_pass_last),
    .slot_source      (slot_source),
    .slot_token_valid (slot_token_valid),
    .sink_read        (sink_read)
  );

  // Sink store
  logic [127:0] sink_data;
  logic [3:0]   sink_exp;

  sink_store u_sink_store (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .read_valid      (sink_read),
    .read_kv         (addr_kv),
    .read_token      (addr_index[3:0]),
    .read_word       (addr_word),
    .write_valid     (sink_write_valid),
    .write_address   (sink_write_address),
    .write_data      (sink_write_data),
    .exp_write_valid (sink_exp_valid),
    .exp_write_kv    (sink_exp_kv),
    .exp_write_token (sink_exp_token),
    .exp_write_value (sink_exp_value),
    .read_data       (sink_data),
    .read_exp        (sink_exp)
  );

  // Crossbar
  crossbar u_crossbar (
    .clk              (clk),
    .reset            (reset),
    .slot_valid       (addr_valid),
    .slot_index       (addr_index),
    .slot_word        (addr_word),
    .slot_source      (slot_source),
    .slot_token_valid (slot_token_valid),
    .bank_data        (bank_data),
    .bank_exp         (bank_exp),
    .sink_data        (sink_data),
    .sink_exp         (sink_exp),
    .xin_valid        (xin_valid),
    .xin_data         (xin_data),
    .xin_exp          (xin_exp),
    .xin_source       (xin_source),
    .xin_index        (xin_index),
    .xin_word         (xin_word),
    .xin_token_valid  (xin_token_valid)
  );

  // Result gather
  result_gather u_result_gather (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .drain_request   (drain_request),
    .drain_start     (drain_start),
    .drain_advance   (drain_advance),
    .tile_valid      (tile_res_valid),
    .tile_data       (tile_res_data),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .res_last        (res_last),
    .drain_busy      (drain_busy),
    .result_draining (result_draining),
    .step_done       (step_done)
  );

  // Register port and core registers
  logic        reg_request;
  logic        reg_write_enable;
  logic [5:0]  reg_address;
  logic [31:0] reg_write_data;
  logic        reg_acknowledge;
  logic [31:0] reg_read_data;
  logic [9:0]  window_fill;

  reg_port u_reg_port (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .rst_n        (rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_err      (reg_err),
    .reg_rdata    (reg_rdata),
    .request      (reg_request),
    .write_enable (reg_write_enable),
    .address      (reg_address),
    .write_data   (reg_write_data),
    .acknowledge  (reg_acknowledge),
    .read_data    (reg_read_data)
  );

  // Count held window tokens, less a slot marked empty
  assign window_fill = window_full ? 10'(WINDOW_TOKENS) - 10'(empty_mark) : {1'b0, window_pointer};

  reg_core u_reg_core (
    .clk           (clk),
    .reset         (reset),
    .request       (reg_request),
    .write_enable  (reg_write_enable),
    .address       (reg_address),
    .write_data    (reg_write_data),
    .acknowledge   (reg_acknowledge),
    .read_data     (reg_read_data),
    .scale         (scale),
    .clear_command (clear_command),
    .flush_command (flush_command),
    .status        ({empty_mark, result_draining, decode_waiting, query_held, clear_pending, step_active}),
    .window_fill   (window_fill),
    .sink_count    (sink_count),
    .step_done     (step_done),
    .query_drop    (query_drop),
    .append_drop   (frame_drop)
  );

  // Bank tiles
  bank_tile u_tile0 (
    .clk              (clk),
    .rst_n            (tile_reset_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0]),
    .addr_valid       (addr_valid),
    .addr_kv          (addr_kv),
    .addr_index       (addr_index),
    .addr_word        (addr_word),
    .slot_valid       (addr_valid),
    .slot_pass        (addr_kv),
    .slot_source      (slot_source[0]),
    .slot_index       (addr_index),
    .slot_word        (addr_word),
    .slot_token_valid (slot_token_valid[0]),
    .slot_pass_last   (slot_pass_last),
    .bank_data        (bank_data[0]),
    .bank_exp         (bank_exp[0]),
    .xin_valid        (xin_valid[0]),
    .xin_data         (xin_data[0]),
    .xin_exp          (xin_exp[0]),
    .xin_source       (xin_source[0]),
    .xin_index        (xin_index[0]),
    .xin_word         (xin_word[0]),
    .xin_token_valid  (xin_token_valid[0]),
    .wr_valid         (wr_valid[0]),
    .wr_kv            (wr_kv),
    .wr_beat          (wr_beat),
    .wr_index         (wr_index),
    .wr_data          (wr_data),
    .wr_exp           (wr_exp),
    .qry_valid        (qry_valid[0]),
    .qry_word         (qry_word),
    .qry_data         (qry_data),
    .qry_exp          (qry_exp),
    .step_start       (step_start),
    .cfg_scale        (scale),
    .drain_start      (drain_start),
    .drain_advance    (drain_advance),
    .pass_done        (pass_done[0]),
    .res_valid        (tile_res_valid[0]),
    .res_data         (tile_res_data[0])
  );

  bank_tile u_tile1 (
    .clk              (clk),
    .rst_n            (tile_reset_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4]),
    .addr_valid       (addr_valid),
    .addr_kv          (addr_kv),
    .addr_index       (addr_index),
    .addr_word        (addr_word),
    .slot_valid       (addr_valid),
    .slot_pass        (addr_kv),
    .slot_source      (slot_source[1]),
    .slot_index       (addr_index),
    .slot_word        (addr_word),
    .slot_token_valid (slot_token_valid[1]),
    .slot_pass_last   (slot_pass_last),
    .bank_data        (bank_data[1]),
    .bank_exp         (bank_exp[1]),
    .xin_valid        (xin_valid[1]),
    .xin_data         (xin_data[1]),
    .xin_exp          (xin_exp[1]),
    .xin_source       (xin_source[1]),
    .xin_index        (xin_index[1]),
    .xin_word         (xin_word[1]),
    .xin_token_valid  (xin_token_valid[1]),
    .wr_valid         (wr_valid[1]),
    .wr_kv            (wr_kv),
    .wr_beat          (wr_beat),
    .wr_index         (wr_index),
    .wr_data          (wr_data),
    .wr_exp           (wr_exp),
    .qry_valid        (qry_valid[1]),
    .qry_word         (qry_word),
    .qry_data         (qry_data),
    .qry_exp          (qry_exp),
    .step_start       (step_start),
    .cfg_scale        (scale),
    .drain_start      (drain_start),
    .drain_advance    (drain_advance),
    .pass_done        (pass_done[1]),
    .res_valid        (tile_res_valid[1]),
    .res_data         (tile_res_data[1])
  );

  bank_tile u_tile2 (
    .clk              (clk),
    .rst_n            (tile_reset_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8]),
    .addr_valid       (addr_valid),
    .addr_kv          (addr_kv),
    .addr_index       (addr_index),
    .addr_word        (addr_word),
    .slot_valid       (addr_valid),
    .slot_pass        (addr_kv),
    .slot_source      (slot_source[2]),
    .slot_index       (addr_index),
    .slot_word        (addr_word),
    .slot_token_valid (slot_token_valid[2]),
    .slot_pass_last   (slot_pass_last),
    .bank_data        (bank_data[2]),
    .bank_exp         (bank_exp[2]),
    .xin_valid        (xin_valid[2]),
    .xin_data         (xin_data[2]),
    .xin_exp          (xin_exp[2]),
    .xin_source       (xin_source[2]),
    .xin_index        (xin_index[2]),
    .xin_word         (xin_word[2]),
    .xin_token_valid  (xin_token_valid[2]),
    .wr_valid         (wr_valid[2]),
    .wr_kv            (wr_kv),
    .wr_beat          (wr_beat),
    .wr_index         (wr_index),
    .wr_data          (wr_data),
    .wr_exp           (wr_exp),
    .qry_valid        (qry_valid[2]),
    .qry_word         (qry_word),
    .qry_data         (qry_data),
    .qry_exp          (qry_exp),
    .step_start       (step_start),
    .cfg_scale        (scale),
    .drain_start      (drain_start),
    .drain_advance    (drain_advance),
    .pass_done        (pass_done[2]),
    .res_valid        (tile_res_valid[2]),
    .res_data         (tile_res_data[2])
  );

  bank_tile u_tile3 (
    .clk              (clk),
    .rst_n            (tile_reset_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12]),
    .addr_valid       (addr_valid),
    .addr_kv          (addr_kv),
    .addr_index       (addr_index),
    .addr_word        (addr_word),
    .slot_valid       (addr_valid),
    .slot_pass        (addr_kv),
    .slot_source      (slot_source[3]),
    .slot_index       (addr_index),
    .slot_word        (addr_word),
    .slot_token_valid (slot_token_valid[3]),
    .slot_pass_last   (slot_pass_last),
    .bank_data        (bank_data[3]),
    .bank_exp         (bank_exp[3]),
    .xin_valid        (xin_valid[3]),
    .xin_data         (xin_data[3]),
    .xin_exp          (xin_exp[3]),
    .xin_source       (xin_source[3]),
    .xin_index        (xin_index[3]),
    .xin_word         (xin_word[3]),
    .xin_token_valid  (xin_token_valid[3]),
    .wr_valid         (wr_valid[3]),
    .wr_kv            (wr_kv),
    .wr_beat          (wr_beat),
    .wr_index         (wr_index),
    .wr_data          (wr_data),
    .wr_exp           (wr_exp),
    .qry_valid        (qry_valid[3]),
    .qry_word         (qry_word),
    .qry_data         (qry_data),
    .qry_exp          (qry_exp),
    .step_start       (step_start),
    .cfg_scale        (scale),
    .drain_start      (drain_start),
    .drain_advance    (drain_advance),
    .pass_done        (pass_done[3]),
    .res_valid        (tile_res_valid[3]),
    .res_data         (tile_res_data[3])
  );

  // Tie the top's own chains until the flow stitches them
  assign scan_out[19:16] = '0;

endmodule
