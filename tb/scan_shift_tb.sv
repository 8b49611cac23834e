// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_shift_setup.vh"

  localparam real PERIOD = 10.0;
  localparam integer WINDOW = 256;

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg scan_en = 1'b1;
  reg scan_mode = 1'b1;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  `include "scan_shift_dut.vh"

  // Run both shift clocks
  // pclk runs a quarter period behind clk, so that a flop on the wrong clock gains or loses a bit.
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) pclk = ~pclk;
  end

  integer failed_chains = 0;
  integer finished_chains = 0;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : gen_chain
    localparam integer LENGTH = CHAIN_LENGTH[chain*32 +: 32];
    localparam [0:0] INVERTED = CHAIN_INVERTED[chain];

    wire chain_clock = CHAIN_ON_PCLK[chain] ? pclk : clk;
    reg [SHIFT_CYCLES-1:0] sent;
    reg [SHIFT_CYCLES-1:0] seen;
    reg [31:0] state = 32'h9e3779b9 ^ (chain * 32'h01000193);
    integer cycle = 0;

    // Sample the output and apply the next pattern bit midway between rising edges
    always @(negedge chain_clock) begin
      if (cycle < SHIFT_CYCLES) begin
        seen[cycle] = scan_out[chain];
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        sent[cycle] = state[0];
        scan_in[chain] = state[0];
        cycle = cycle + 1;
        if (cycle == SHIFT_CYCLES) begin
          check();
        end
      end
    end

    // Compare the output with the input delayed by the chain length
    task automatic check;
      integer index;
      integer mismatches;
      integer first_mismatch;
      integer delay;
      integer polarity;
      integer match_delay;
      integer match_polarity;
      integer good;
      begin
        mismatches = 0;
        first_mismatch = -1;
        for (index = LENGTH; index < SHIFT_CYCLES; index = index + 1) begin
          if (seen[index] !== (sent[index - LENGTH] ^ INVERTED)) begin
            mismatches = mismatches + 1;
            if (first_mismatch < 0) begin
              first_mismatch = index;
            end
          end
        end
        if (SHIFT_CYCLES - LENGTH < WINDOW) begin
          failed_chains = failed_chains + 1;
          $display("scan-shift: chain %0d: MISMATCH, only %0d bits come out of %0d flops",
                   chain, SHIFT_CYCLES - LENGTH, LENGTH);
        end else if (mismatches == 0) begin
          $display("scan-shift: chain %0d: %0d bits out after %0d flops, %0s, all match",
                   chain, SHIFT_CYCLES - LENGTH, LENGTH, INVERTED ? "inverted" : "true");
        end else begin
          failed_chains = failed_chains + 1;
          $display("scan-shift: chain %0d: MISMATCH in %0d of %0d bits, the first at shift cycle %0d (%b, expected %b)",
                   chain, mismatches, SHIFT_CYCLES - LENGTH, first_mismatch, seen[first_mismatch],
                   sent[first_mismatch - LENGTH] ^ INVERTED);

          // Look for the delay and polarity that the output shows instead
          match_delay = -1;
          match_polarity = 0;
          for (delay = 0; delay < SHIFT_CYCLES - WINDOW && match_delay < 0; delay = delay + 1) begin
            for (polarity = 0; polarity < 2; polarity = polarity + 1) begin
              good = 1;
              for (index = SHIFT_CYCLES - WINDOW; index < SHIFT_CYCLES && good; index = index + 1) begin
                if (seen[index] !== (sent[index - delay] ^ polarity[0])) begin
                  good = 0;
                end
              end
              if (good && match_delay < 0) begin
                match_delay = delay;
                match_polarity = polarity;
              end
            end
          end
          if (match_delay >= 0) begin
            $display("scan-shift: chain %0d: its last %0d bits match the input delayed by %0d cycles, %0s",
                     chain, WINDOW, match_delay, match_polarity ? "inverted" : "true");
          end else begin
            $display("scan-shift: chain %0d: its last %0d bits match no delay of the input", chain, WINDOW);
          end
        end
        finished_chains = finished_chains + 1;
      end
    endtask
  end

  // Report once every chain has shifted its pattern
  initial begin
    $display("scan-shift: %0d chains, %0d shift cycles at %0.1f ns, scan_mode and scan_en held at 1",
             CHAINS, SHIFT_CYCLES, PERIOD);
    wait (finished_chains == CHAINS);
    if (failed_chains == 0) begin
      $display("scan-shift: bench result: all %0d chains match", CHAINS);
    end else begin
      $display("scan-shift: bench result: %0d of %0d chains mismatch", failed_chains, CHAINS);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(PERIOD * (SHIFT_CYCLES + 100));
    $display("scan-shift: bench result: time-out after %0d shift cycles", SHIFT_CYCLES + 100);
    $finish;
  end

endmodule
