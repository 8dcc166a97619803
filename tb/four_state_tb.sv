// ============================================================================
// four_state_tb.sv : unknown control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module four_state_tb;

  localparam real CLK_PERIOD   = 8.695;
  localparam real SMP_PERIOD   = 16.276;
  localparam int  RESET_CYCLES = 8;
  localparam int  IDLE_CYCLES  = 400;

  logic        clk       = 1'b0;
  logic        smp_clk   = 1'b0;
  logic        rst_n     = 1'b1;
  logic        smp_rst_n = 1'b1;
  logic        checking  = 1'b0;
  wire         desc_ready;
  wire         sym_valid;
  wire  [31:0] sym_data;
  wire  [7:0]  scan_out;

  int          samples;
  int          unknown_desc_ready;
  int          unknown_sym_valid;
  int          unknown_sym_data;
  int          unknown_scan_out;
  int          idle_sym_data;
  realtime     check_start;
  realtime     first_unknown = -1.0;

  // ==========================================================================
  // Clocks and block
  // ==========================================================================

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(SMP_PERIOD / 3);
    forever #(SMP_PERIOD / 2) smp_clk = ~smp_clk;
  end

  // the decoder never takes a word, so nothing held for it can drain
  alytus_pic dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_clk    (smp_clk),
    .smp_rst_n  (smp_rst_n),
    .smp_valid  (1'b0),
    .smp_data   (16'd0),
    .desc_valid (1'b0),
    .desc_ready (desc_ready),
    .desc_data  (64'd0),
    .sym_valid  (sym_valid),
    .sym_ready  (1'b0),
    .sym_data   (sym_data),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Reset and idle
  // ==========================================================================

  // Both resets are asserted before the first clock edge, so every
  // register starts unknown, and held for the minimum length.
  initial begin
    #1;
    rst_n     = 1'b0;
    smp_rst_n = 1'b0;
    #(RESET_CYCLES * SMP_PERIOD);
    rst_n     = 1'b1;
    smp_rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    report();
    $finish;
  end

  // ==========================================================================
  // Samples
  // ==========================================================================

  // the first falling edge after the assertion is the first sample
  always @(negedge clk) begin
    if (!rst_n && !checking) begin
      checking    = 1'b1;
      check_start = $realtime;
    end
    if (checking) begin
      samples++;
      unknown_desc_ready += $isunknown(desc_ready);
      unknown_sym_valid  += $isunknown(sym_valid);
      unknown_scan_out   += $isunknown(scan_out);
      unknown_sym_data   += (sym_valid !== 1'b0) && $isunknown(sym_data);
      idle_sym_data      += (sym_valid === 1'b0) && $isunknown(sym_data);
      if (first_unknown < 0 && ($isunknown({desc_ready, sym_valid, scan_out}) || sym_valid && $isunknown(sym_data))) begin
        first_unknown = $realtime;
      end
    end
  end

  task automatic report();
    int failures;
    failures = unknown_desc_ready + unknown_sym_valid + unknown_scan_out + unknown_sym_data;
    $display("four state: %0d samples on falling clk edges from %.1f ns", samples, check_start);
    $display("  desc_ready           %0d unknown", unknown_desc_ready);
    $display("  sym_valid            %0d unknown", unknown_sym_valid);
    $display("  scan_out             %0d unknown", unknown_scan_out);
    $display("  sym_data, valid      %0d unknown", unknown_sym_data);
    $display("  sym_data, not valid  %0d unknown, allowed", idle_sym_data);
    if (samples == 0) begin
      $display("FAIL  four state     no samples taken");
    end else if (failures > 0) begin
      $display("FAIL  four state     control output unknown, first at %.3f ns", first_unknown);
    end else begin
      $display("PASS  four state     desc_ready, sym_valid and scan_out known in %0d samples", samples);
    end
  endtask

endmodule
