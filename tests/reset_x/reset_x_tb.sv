// Four-state reset test

`timescale 1ns / 1ps

`define KNOWN(signal) check_known(`"signal`", signal)

module reset_x_tb;

  localparam real CORE_PERIOD_NS  = 1.25;
  localparam real REG_PERIOD_NS   = 10.0;
  localparam int  RESET_CYCLES    = 40;
  localparam int  SETTLE_CYCLES   = 200;
  localparam int  TRAFFIC_CYCLES  = 300;
  localparam int  STEP_TIMEOUT    = 25000;
  localparam int  MAX_REPORTS     = 20;
  localparam int  REG_TIMEOUT     = 40;

  // Edges after a reset falls by which each group must be known
  // Top outputs sit behind the two-flop reset synchronizer; tile signals sit
  // two registers further on (the top's tile reset register and the tile's own).
  localparam int TOP_KNOWN_EDGE  = 3;
  localparam int TILE_KNOWN_EDGE = 5;
  localparam int REG_KNOWN_EDGE  = 3;

  // Clocks and resets
  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // Ports
  logic         q_valid = 1'b0;
  logic         q_ready;
  logic [255:0] q_data = '0;
  logic         q_last = 1'b0;
  logic         kv_valid = 1'b0;
  logic         kv_ready;
  logic [255:0] kv_data = '0;
  logic [3:0]   kv_exp = '0;
  logic         kv_prefill = 1'b0;
  logic         kv_last = 1'b0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [255:0] res_data;
  logic         res_last;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_we = 1'b0;
  logic [5:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         reg_err;
  logic [19:0]  scan_out;

  attn_engine dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .q_valid    (q_valid),
    .q_ready    (q_ready),
    .q_data     (q_data),
    .q_last     (q_last),
    .kv_valid   (kv_valid),
    .kv_ready   (kv_ready),
    .kv_data    (kv_data),
    .kv_exp     (kv_exp),
    .kv_prefill (kv_prefill),
    .kv_last    (kv_last),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_last   (res_last),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_err    (reg_err),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (20'd0),
    .scan_out   (scan_out)
  );

  // Edge counts and check state
  longint core_edges = 0;
  longint reg_edges = 0;
  int     error_count = 0;
  int     checks = 0;
  bit     top_check_on = 1'b0;
  bit     tile_check_on = 1'b0;
  bit     reg_check_on = 1'b0;
  string  group = "";

  always @(posedge clk) core_edges++;
  always @(posedge reg_clk) reg_edges++;

  // Report one unknown control signal
  function automatic void check_known(string name, logic value);
    checks++;
    if ($isunknown(value)) begin
      error_count++;
      if (error_count <= MAX_REPORTS) begin
        $display("ERROR %0.3f ns, %s edge %0d: %s is %b", $realtime, group,
                 group == "reg_clk" ? reg_edges : core_edges, name, value);
      end
    end
  endfunction

  // Top control outputs on the core clock
  task automatic check_top();
    group = "clk";
    `KNOWN(q_ready);
    `KNOWN(kv_ready);
    `KNOWN(res_valid);
    `KNOWN(res_last);
  endtask

  // Control outputs of the register port
  task automatic check_reg();
    group = "reg_clk";
    `KNOWN(reg_ack);
    `KNOWN(reg_err);
  endtask

  // Tile status, bank and crossbar valid signals
  `define CHECK_TILE(tile) \
    `KNOWN(dut.tile.pass_done); \
    `KNOWN(dut.tile.res_valid); \
    `KNOWN(dut.tile.addr_valid); \
    `KNOWN(dut.tile.wr_valid); \
    `KNOWN(dut.tile.qry_valid); \
    `KNOWN(dut.tile.xin_valid); \
    `KNOWN(dut.tile.xin_token_valid); \
    `KNOWN(dut.tile.sc_valid); \
    `KNOWN(dut.tile.sc_token_valid); \
    `KNOWN(dut.tile.step_start_q); \
    `KNOWN(dut.tile.drain_start_q); \
    `KNOWN(dut.tile.drain_advance_q); \
    `KNOWN(dut.tile.u_bank_port.read_valid); \
    `KNOWN(dut.tile.u_bank_port.write_valid); \
    `KNOWN(dut.tile.u_operand.cross_valid); \
    `KNOWN(dut.tile.u_operand.cross_token_valid); \
    `KNOWN(dut.tile.op_valid); \
    `KNOWN(dut.tile.op_token_valid); \
    `KNOWN(dut.tile.sl_valid)

  task automatic check_tiles();
    group = "clk";
    `CHECK_TILE(u_tile0);
    `CHECK_TILE(u_tile1);
    `CHECK_TILE(u_tile2);
    `CHECK_TILE(u_tile3);
  endtask

  // Sample every group between edges once its check is on
  always @(negedge clk) begin
    if (top_check_on) begin
      check_top();
    end
    if (tile_check_on) begin
      check_tiles();
    end
  end

  always @(negedge reg_clk) begin
    if (reg_check_on) begin
      check_reg();
    end
  end

  // Turn each check on at its edge after the first reset, and never off
  initial begin
    wait (core_edges == TOP_KNOWN_EDGE);
    top_check_on = 1'b1;
    wait (core_edges == TILE_KNOWN_EDGE);
    tile_check_on = 1'b1;
  end

  initial begin
    wait (reg_edges == REG_KNOWN_EDGE);
    reg_check_on = 1'b1;
  end

  // Count tile slot activity, to show that the traffic reached the tiles
  int slot_cycles = 0;
  int result_beats = 0;

  always @(posedge clk) begin
    if (dut.u_tile0.sc_valid === 1'b1) begin
      slot_cycles++;
    end
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      result_beats++;
    end
  end

  // Stimulus helpers

  function automatic logic [255:0] random_bits();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom();
    end
    return value;
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Move a reset input between clock edges
  task automatic set_core_reset(input logic level);
    @(negedge clk);
    #(CORE_PERIOD_NS * 0.2);
    rst_n = level;
  endtask

  task automatic set_reg_reset(input logic level);
    @(negedge reg_clk);
    #2.7;
    reg_rst_n = level;
  endtask

  // Send one append frame: K on beats 0 to 3, V on beats 4 to 7
  task automatic send_append(input bit prefill);
    for (int beat = 0; beat < 8; beat++) begin
      @(negedge clk);
      kv_valid = 1'b1;
      kv_data = random_bits();
      kv_exp = 4'd8;
      kv_prefill = prefill;
      kv_last = beat == 7;
      do begin
        #(CORE_PERIOD_NS * 0.4);
        if (kv_ready !== 1'b1) begin
          @(negedge clk);
        end
      end while (kv_ready !== 1'b1);
      @(posedge clk);
    end
    @(negedge clk);
    kv_valid = 1'b0;
    kv_last = 1'b0;
  endtask

  // Send one query frame of 32 BF16 beats with values near 1
  task automatic send_query();
    for (int beat = 0; beat < 32; beat++) begin
      @(negedge clk);
      q_valid = 1'b1;
      for (int i = 0; i < 16; i++) begin
        q_data[16*i +: 16] = {1'b0, 8'd126 + 8'($urandom() % 3), 7'($urandom())};
      end
      q_last = beat == 31;
      do begin
        #(CORE_PERIOD_NS * 0.4);
        if (q_ready !== 1'b1) begin
          @(negedge clk);
        end
      end while (q_ready !== 1'b1);
      @(posedge clk);
    end
    @(negedge clk);
    q_valid = 1'b0;
    q_last = 1'b0;
  endtask

  // Raise a register request and leave it up
  task automatic start_reg_read(input logic [5:0] address);
    @(negedge reg_clk);
    reg_we = 1'b0;
    reg_addr = address;
    reg_req = 1'b1;
  endtask

  // Wait for the acknowledge, then end the handshake
  task automatic finish_reg_access(output logic [31:0] data, output logic error_flag);
    int waited = 0;
    while (reg_ack !== 1'b1 && waited < REG_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    data = reg_rdata;
    error_flag = reg_err;
    if (reg_ack !== 1'b1) begin
      $display("ERROR %0.3f ns: no reg_ack within %0d reg_clk cycles", $realtime, REG_TIMEOUT);
      error_count++;
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack === 1'b1 && waited < REG_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  task automatic phase(input string text);
    $display("%9.1f ns  clk edge %6d  %s (errors so far %0d)", $realtime, core_edges, text, error_count);
  endtask

  // Scenario
  logic [31:0] read_data;
  logic        read_error;

  initial begin
    phase("both resets low, clocks running, res_ready low");
    core_cycles(RESET_CYCLES);

    // Release both resets and idle with the result port stalled
    fork
      set_core_reset(1'b1);
      set_reg_reset(1'b1);
    join
    phase("both resets released");
    core_cycles(SETTLE_CYCLES / 2);
    res_ready = 1'b1;
    core_cycles(SETTLE_CYCLES / 2);
    phase("idle after reset checked");

    // Read the identifier once
    start_reg_read(6'h00);
    finish_reg_access(read_data, read_error);
    $display("%9.1f ns  ID read %08h, reg_err %b", $realtime, read_data, read_error);

    // Start a step: one decode append and one query frame together
    phase("traffic: decode append and query frame");
    fork
      send_append(1'b0);
      send_query();
    join
    core_cycles(TRAFFIC_CYCLES);
    phase($sformatf("traffic running, %0d slot cycles seen in tile 0", slot_cycles));

    // Reset the core in mid-step with a register access in flight
    start_reg_read(6'h06);
    core_cycles(2);
    set_core_reset(1'b0);
    phase("core reset asserted in mid-step, register access in flight");
    core_cycles(RESET_CYCLES);

    // Offer a new step's frames from the first cycle after the release
    set_core_reset(1'b1);
    phase("core reset released, new frames offered from the first cycle");
    fork
      send_append(1'b0);
      send_query();
      finish_reg_access(read_data, read_error);
    join
    $display("%9.1f ns  access across the core reset ended with reg_err %b", $realtime, read_error);
    core_cycles(SETTLE_CYCLES);

    // Reset the register domain alone in mid-step with an access in flight
    start_reg_read(6'h04);
    @(negedge reg_clk);
    set_reg_reset(1'b0);
    phase("register reset asserted alone in mid-step, access in flight");
    reg_req = 1'b0;
    repeat (5) @(posedge reg_clk);
    set_reg_reset(1'b1);
    phase("register reset released");
    start_reg_read(6'h04);
    finish_reg_access(read_data, read_error);
    $display("%9.1f ns  STATUS read %08h, reg_err %b", $realtime, read_data, read_error);

    // Let the step run to its result frame
    phase("waiting for the result frame");
    fork
      begin
        wait (result_beats == 32);
      end
      begin
        core_cycles(STEP_TIMEOUT);
        $display("ERROR %0.3f ns: no result frame within %0d cycles", $realtime, STEP_TIMEOUT);
        error_count++;
      end
    join_any
    disable fork;
    phase($sformatf("result frame seen, %0d beats", result_beats));
    core_cycles(SETTLE_CYCLES);

    // Verdict
    $display("%0d signal samples checked, %0d errors", checks, error_count);
    if (error_count == 0 && checks > 0) begin
      $display("RESET-X PASS");
    end
    else begin
      $display("RESET-X FAIL");
    end
    $finish;
  end

endmodule
