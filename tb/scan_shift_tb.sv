// ============================================================================
// scan_shift_tb.sv : shift test of every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS      = 8;
  localparam int  WALKING     = 64;
  localparam int  PATTERN     = 2 * WALKING + 384;
  localparam real PERIOD      = 40.0;
  localparam real SLOW_PERIOD = 56.0;

  logic       clk     = 1'b0;
  logic       smp_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  int         finished = 0;
  int         failures = 0;

  // ==========================================================================
  // Clocks and block
  // ==========================================================================

  // smp_clk runs slower than clk, so a chain that takes in a flop of the
  // other domain loses or repeats bits
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(PERIOD / 4);
    forever #(SLOW_PERIOD / 2) smp_clk = ~smp_clk;
  end

  alytus_pic dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .smp_clk    (smp_clk),
    .smp_rst_n  (1'b1),
    .smp_valid  (1'b0),
    .smp_data   (16'd0),
    .desc_valid (1'b0),
    .desc_ready (),
    .desc_data  (64'd0),
    .sym_valid  (),
    .sym_ready  (1'b0),
    .sym_data   (),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // One shifter and checker per chain
  // ==========================================================================

  for (genvar i = 0; i < CHAINS; i++) begin : gen_chain
    wire shift_clock = (i == CHAINS - 1) ? smp_clk : clk;

    initial begin
      int          length;
      int          inverted;
      int          mismatches;
      int          first;
      logic [15:0] lfsr;
      logic        pattern [PATTERN];
      logic        expected;
      logic        seen;
      logic        seen_first;

      // walking 1 in zeros, walking 0 in ones, then a 16-bit LFSR
      lfsr = 16'hACE1 ^ 16'(i * 16'h1357);
      for (int n = 0; n < PATTERN; n++) begin
        if (n < WALKING) begin
          pattern[n] = (n == WALKING / 2 + i);
        end else if (n < 2 * WALKING) begin
          pattern[n] = (n != WALKING + WALKING / 2 + i);
        end else begin
          lfsr       = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
          pattern[n] = lfsr[0];
        end
      end

      if (!$value$plusargs($sformatf("length%0d=%%d", i), length)) begin
        length = 0;
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", i), inverted)) begin
        inverted = 0;
      end

      // bit n goes in at falling edge n and must be at scan_out at falling
      // edge n + length, half a cycle away from every capturing edge
      mismatches = 0;
      first      = -1;
      seen_first = 1'bx;
      if (length > 0) begin
        for (int cycle = 0; cycle < length + PATTERN; cycle++) begin
          @(negedge shift_clock);
          if (cycle >= length) begin
            expected = pattern[cycle - length] ^ inverted[0];
            seen     = scan_out[i];
            if (seen !== expected) begin
              mismatches++;
              if (first < 0) begin
                first      = cycle - length;
                seen_first = seen;
              end
            end
          end
          scan_in[i] = (cycle < PATTERN) ? pattern[cycle] : 1'b0;
        end
      end

      if (length <= 0) begin
        $display("SKIP  chain %0d        no length given", i);
      end else if (mismatches == 0) begin
        $display("PASS  chain %0d        length %0d, %0d bits", i, length, PATTERN);
      end else begin
        $display("FAIL  chain %0d        length %0d, %0d of %0d bits wrong, first at bit %0d (expected %b, got %b)",
                 i, length, mismatches, PATTERN, first, pattern[first] ^ inverted[0], seen_first);
        failures++;
      end
      finished++;
    end
  end

  // ==========================================================================
  // End
  // ==========================================================================

  initial begin
    wait (finished == CHAINS);
    $display("scan shift: %0d of %0d chains failed", failures, CHAINS);
    $finish;
  end

endmodule
