// Shifts a flush pattern into every chain and measures each chain from its scan_out.
`timescale 1ns/1ps
module scan_flush #(
  parameter CHAINS = 2
) (
  input  wire              shift_clk,
  input  wire              start,
  input  wire [CHAINS-1:0] scan_out,
  output reg  [CHAINS-1:0] scan_in,
  output reg               done,
  output reg               failed
);

  // STREAM
  // Eight zeros, the marker, seven zeros, then 0011 sixteen times. The marker is
  // the first 1 in the stream, so the first 1 at scan_out gives the length.
  localparam MARKER  = 8;
  localparam PATTERN = 80;

  function stream_bit(input integer index);
    begin
      if (index == MARKER)
        stream_bit = 1'b1;
      else if (index >= 16 && index < PATTERN)
        stream_bit = ((index - 16) % 4) >= 2;
      else
        stream_bit = 1'b0;
    end
  endfunction

  integer limit;   // shift cycles before a chain that is not through fails
  integer cycle;
  integer chain;
  integer length   [0:CHAINS-1];
  reg     known    [0:CHAINS-1];
  reg     finished [0:CHAINS-1];
  integer open_chains;
  reg     value;

  initial begin
    scan_in = {CHAINS{1'b0}};
    done    = 1'b0;
    failed  = 1'b0;
    cycle   = 0;
    if (!$value$plusargs("shift_cycles=%d", limit))
      limit = 8000;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain]   = -1;
      known[chain]    = 1'b0;
      finished[chain] = 1'b0;
    end
  end

  // SHIFT AND OBSERVE
  // scan_out is sampled and scan_in changed on the falling edge, half a period
  // away from the shift edge. A bit applied at sample n reaches scan_out at
  // sample n + length.
  always @(negedge shift_clk) begin
    if (start && !done) begin
      open_chains = 0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        value = scan_out[chain];
        if (!finished[chain]) begin
          if (value === 1'bx || value === 1'bz) begin
            if (known[chain]) begin
              $display("chain %0d FAIL unknown scan_out at shift cycle %0d", chain, cycle);
              finished[chain] = 1'b1;
              failed = 1'b1;
            end
          end else begin
            known[chain] = 1'b1;
            if (length[chain] < 0) begin
              if (value === 1'b1) begin
                length[chain] = cycle - MARKER;
                if (length[chain] < 1) begin
                  $display("chain %0d FAIL a 1 at shift cycle %0d, before the marker can arrive", chain, cycle);
                  finished[chain] = 1'b1;
                  failed = 1'b1;
                end
              end
            end else if (cycle - length[chain] >= PATTERN) begin
              $display("chain %0d length %0d", chain, length[chain]);
              finished[chain] = 1'b1;
            end else if (value !== stream_bit(cycle - length[chain])) begin
              $display("chain %0d FAIL bit %0d of the pattern is %b at shift cycle %0d (length %0d)",
                       chain, cycle - length[chain], value, cycle, length[chain]);
              finished[chain] = 1'b1;
              failed = 1'b1;
            end
          end
        end
        if (!finished[chain])
          open_chains = open_chains + 1;
        scan_in[chain] = stream_bit(cycle);
      end

      cycle = cycle + 1;
      if (open_chains == 0) begin
        done = 1'b1;
      end else if (cycle > limit) begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
          if (!finished[chain])
            $display("chain %0d FAIL pattern not through after %0d shift cycles", chain, limit);
        end
        failed = 1'b1;
        done = 1'b1;
      end
    end
  end

endmodule
