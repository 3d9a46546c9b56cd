// Scan shift test

`timescale 1ns / 1ps

module scan_shift_tb;

`include "chains.svh"

  localparam real PERIOD_NS     = 10.0;
  localparam int  MARKER_BITS   = 12;
  localparam int  PATTERN_EXTRA = 64;

  // Pattern: a marker, then 0011 repeated
  // The marker fixes the lag, which the period of four alone leaves open.
  localparam logic [MARKER_BITS-1:0] MARKER = 12'b1110_1101_0001;

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > result) begin
        result = CHAIN_LENGTH[chain];
      end
    end
    return result;
  endfunction

  localparam int LONGEST = longest();
  localparam int PATTERN_BITS = LONGEST + PATTERN_EXTRA;
  localparam int EDGES = PATTERN_BITS + LONGEST + 1;
  localparam int SEARCH = LONGEST + PATTERN_EXTRA / 2;

  function automatic logic pattern(int index);
    if (index < 0 || index >= PATTERN_BITS) begin
      return 1'b0;
    end
    if (index < MARKER_BITS) begin
      return MARKER[MARKER_BITS - 1 - index];
    end
    return ((index - MARKER_BITS) % 4) >= 2;
  endfunction

  // Shift clock for every domain, scan enable and test mode held high
  logic                  shift_clk = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  logic [SCAN_WIDTH-1:0] scan_out;

`include "dut.svh"

  // Observed scan_out before each edge, by chain
  logic observed [CHAINS][EDGES + 1];

  // Find the lag and polarity at which a chain's output repeats the pattern
  function automatic int measured_lag(int chain, output logic inverted);
    inverted = 1'b0;
    for (int lag = 1; lag <= SEARCH; lag++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match;
        match = 1'b1;
        for (int index = 0; index < PATTERN_BITS && lag + 1 + index <= EDGES; index++) begin
          if (observed[chain][lag + 1 + index] !== (pattern(index) ^ polarity[0])) begin
            match = 1'b0;
            break;
          end
        end
        if (match) begin
          inverted = polarity[0];
          return lag;
        end
      end
    end
    return -1;
  endfunction

  int failures = 0;

  initial begin
    $display("scan_shift: %0d chains, longest %0d, %0d pattern bits, %0d edges at %0.1f ns",
             CHAINS, LONGEST, PATTERN_BITS, EDGES, PERIOD_NS);

    // Drive bit e-1 ahead of edge e and sample every scan_out just before it
    for (int edge_number = 1; edge_number <= EDGES; edge_number++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[CHAIN_PORT[chain]] = pattern(edge_number - 1);
      end
      #(PERIOD_NS / 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][edge_number] = scan_out[CHAIN_PORT[chain]];
      end
      shift_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      shift_clk = 1'b0;
      if (edge_number % 1000 == 0) begin
        $display("scan_shift: %0d of %0d edges", edge_number, EDGES);
      end
    end

    // The bit taken at edge e leaves at scan_out before edge e + length
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   length;
      int   mismatches;
      int   first_mismatch;
      int   lag;
      logic inverted;
      string polarity;
      string found;
      length = CHAIN_LENGTH[chain];
      mismatches = 0;
      first_mismatch = -1;
      for (int index = 0; index < PATTERN_BITS; index++) begin
        if (observed[chain][length + 1 + index] !== (pattern(index) ^ CHAIN_INVERT[chain])) begin
          mismatches++;
          if (first_mismatch < 0) begin
            first_mismatch = index;
          end
        end
      end
      lag = measured_lag(chain, inverted);
      if (mismatches == 0) begin
        polarity = CHAIN_INVERT[chain] ? "inverted" : "not inverted";
        $display("  chain %2d (scan_out[%0d]): pass, length %0d, %s", chain, CHAIN_PORT[chain], length, polarity);
      end
      else begin
        failures++;
        found = "the pattern appears at no lag";
        if (lag >= 0) begin
          found = $sformatf("the pattern appears at lag %0d", lag);
          if (inverted) begin
            found = {found, ", inverted"};
          end
        end
        $display("  chain %2d (scan_out[%0d]): FAIL, %0d of %0d bits wrong from bit %0d at length %0d; %s",
                 chain, CHAIN_PORT[chain], mismatches, PATTERN_BITS, first_mismatch, length, found);
      end
    end

    if (failures == 0) begin
      $display("scan_shift: simulation pass, every chain shifted the pattern at its length");
    end
    else begin
      $display("scan_shift: simulation FAIL, %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
