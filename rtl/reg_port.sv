// Register port

module reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        rst_n,

  // Register port pins
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,

  // Access to the core
  output logic        request,
  output logic        write_enable,
  output logic [5:0]  address,
  output logic [31:0] write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  // Synchronize both resets and the acknowledge
  logic reset_n_sync;
  logic core_reset_n_sync;
  logic acknowledge_sync;
  logic reset;
  logic core_in_reset;

  sync_2ff u_reset_sync (
    .clk      (reg_clk),
    .data_in  (reg_rst_n),
    .data_out (reset_n_sync)
  );

  sync_2ff u_core_reset_sync (
    .clk      (reg_clk),
    .data_in  (rst_n),
    .data_out (core_reset_n_sync)
  );

  sync_2ff u_acknowledge_sync (
    .clk      (reg_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  assign reset         = !reset_n_sync;
  assign core_in_reset = !core_reset_n_sync;

  // Pin registers
  // Address, data and direction are held by the requester until reg_ack, so
  // the core samples them as qualified data once it sees the request.
  logic request_pin;

  always_ff @(posedge reg_clk) begin
    if (reset) begin
      request_pin <= 1'b0;
    end
    else begin
      request_pin <= reg_req;
    end
  end

  // Hold the access fields while the request is up
  // The core samples them up to two clk cycles after the request falls, so
  // they must not follow the pins on the edge where a reset drops it.
  always_ff @(posedge reg_clk) begin
    if (!request) begin
      write_enable <= reg_we;
      address      <= reg_addr;
      write_data   <= reg_wdata;
    end
  end

  // Four-phase handshake with the core
  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    CHECK,
    RESPOND,
    RELEASE
  } port_state_t;

  port_state_t state;
  logic        check_count;

  always_ff @(posedge reg_clk) begin
    if (reset) begin
      state       <= IDLE;
      request     <= 1'b0;
      check_count <= 1'b0;
      reg_ack     <= 1'b0;
      reg_err     <= 1'b0;
      reg_rdata   <= '0;
    end
    else begin
      case (state)

        // Start an access, or end it at once while the core is in reset
        IDLE: begin
          if (request_pin && !acknowledge_sync) begin
            if (core_in_reset) begin
              reg_ack   <= 1'b1;
              reg_err   <= 1'b1;
              reg_rdata <= '0;
              state     <= RESPOND;
            end
            else begin
              request <= 1'b1;
              state   <= WAIT;
            end
          end
        end

        // Wait for the core, dropping the access if the core enters reset
        WAIT: begin
          if (core_in_reset) begin
            request   <= 1'b0;
            reg_ack   <= 1'b1;
            reg_err   <= 1'b1;
            reg_rdata <= '0;
            state     <= RESPOND;
          end
          else if (acknowledge_sync) begin
            reg_rdata   <= read_data;
            check_count <= 1'b0;
            state       <= CHECK;
          end
        end

        // Hold the response until the core reset copy covers the capture
        // A core reset clears read_data two clk cycles after rst_n falls,
        // while the acknowledge from before it may still be in the
        // synchronizer, so the captured data is good only if no reset shows
        // here within two reg_clk cycles.
        CHECK: begin
          if (core_in_reset) begin
            request   <= 1'b0;
            reg_ack   <= 1'b1;
            reg_err   <= 1'b1;
            reg_rdata <= '0;
            state     <= RESPOND;
          end
          else if (check_count) begin
            reg_ack <= 1'b1;
            reg_err <= 1'b0;
            state   <= RESPOND;
          end
          else begin
            check_count <= 1'b1;
          end
        end

        // Hold the acknowledge until the requester lowers reg_req
        RESPOND: begin
          if (!request_pin) begin
            request <= 1'b0;
            state   <= RELEASE;
          end
        end

        // Lower the acknowledge once the core has lowered its own
        default: begin
          if (!acknowledge_sync) begin
            reg_ack <= 1'b0;
            reg_err <= 1'b0;
            state   <= IDLE;
          end
        end

      endcase
    end
  end

endmodule
