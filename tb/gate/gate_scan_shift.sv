module gate_scan_shift #(
  parameter int CHAINS = 2
) (
  input  logic              clk,
  input  logic              start,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output logic              failed
);

  timeunit 1ns;
  timeprecision 1ps;

  // chain count, lengths and polarity from the netlist trace
  `include "gatesim_chains.svh"

  localparam int WINDOW = 32;

  logic [31:0] state [CHAINS];
  logic        pattern [CHAINS][CHAIN_CYCLES];
  logic        observed [CHAINS][CHAIN_CYCLES];

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // offset at which the output repeats the input, -1 if none
  function automatic int shift_offset(input int chain);
    for (int offset = 0; offset + WINDOW <= CHAIN_CYCLES; offset++) begin
      bit match;
      match = 1'b1;
      for (int t = offset; t < CHAIN_CYCLES && match; t++) begin
        if (observed[chain][t] !== (pattern[chain][t - offset] ^ CHAIN_INVERT[chain])) match = 1'b0;
      end
      if (match) return offset;
    end
    return -1;
  endfunction

  initial begin
    if (CHAIN_COUNT != CHAINS) $fatal(1, "gatesim scan: trace has %0d chains, the design %0d", CHAIN_COUNT, CHAINS);
    scan_in = '0;
    done = 1'b0;
    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) state[chain] = 32'h9E37_79B9 * (chain + 1) ^ 32'h0BAD_5EED;

    wait (start === 1'b1);
    $display("gatesim scan: cycles %0d shifted into %0d chains", CHAIN_CYCLES, CHAINS);

    // sample every output, then present the next input bit, both at the falling edge
    for (int t = 0; t < CHAIN_CYCLES; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][t] = scan_out[chain];
        state[chain] = xorshift(state[chain]);
        pattern[chain][t] = state[chain][0];
      end
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][t];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int mismatches;
      int unknown;
      int first;
      length = CHAIN_LENGTH[chain];
      mismatches = 0;
      unknown = 0;
      first = -1;
      for (int t = length; t < CHAIN_CYCLES; t++) begin
        if ($isunknown(observed[chain][t])) unknown++;
        if (observed[chain][t] !== (pattern[chain][t - length] ^ CHAIN_INVERT[chain])) begin
          mismatches++;
          if (first < 0) first = t;
        end
      end
      if (length >= CHAIN_CYCLES || CHAIN_CYCLES - length < WINDOW) begin
        failed = 1'b1;
        $display("gatesim scan: chain %0d FAIL length %0d leaves too few bits to compare", chain, length);
      end else if (mismatches == 0) begin
        $display("gatesim scan: chain %0d PASS length %0d, %0d bits compared", chain, length, CHAIN_CYCLES - length);
      end else begin
        int offset;
        failed = 1'b1;
        offset = shift_offset(chain);
        if (offset >= 0)
          $display("gatesim scan: chain %0d FAIL length %0d traced, shifts as %0d cycles (%0d mismatches, %0d unknown)",
                   chain, length, offset, mismatches, unknown);
        else
          $display("gatesim scan: chain %0d FAIL length %0d traced, no shift length repeats the input (%0d mismatches, %0d unknown, first at cycle %0d: %b)",
                   chain, length, mismatches, unknown, first, observed[chain][first]);
      end
    end
    done = 1'b1;
  end

endmodule
