// ============================================================================
// scan_shift_tb.sv : scan shift and capture test of every chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS      = 8;
  localparam int  WALKING     = 64;
  localparam int  PATTERN     = 2 * WALKING + 384;
  localparam real PERIOD      = 40.0;
  localparam real SLOW_PERIOD = 56.0;

  localparam int  MAX_LENGTH  = 4096;

  logic       clk       = 1'b0;
  logic       smp_clk   = 1'b0;
  logic       rst_n     = 1'b1;
  logic       smp_rst_n = 1'b1;
  logic       scan_en   = 1'b1;
  logic       scan_mode = 1'b1;
  logic [7:0] scan_in   = '0;
  wire  [7:0] scan_out;
  int         finished  = 0;
  int         failures  = 0;
  int         loaded    = 0;
  bit         shifting  = 0;
  bit         captured  = 0;

  // +scan_mode=0 asks for the shift with scan_mode low, +capture=FILE for
  // the capture cycle
  function automatic int scan_mode_low();
    int value;
    value = 1;
    void'($value$plusargs("scan_mode=%d", value));
    return value == 0;
  endfunction

  function automatic string capture_file();
    string path;
    path = "";
    void'($value$plusargs("capture=%s", path));
    return path;
  endfunction

  int    mode_low     = scan_mode_low();
  string capture_path = capture_file();

  // The clk chains share one clock, so each is loaded for as many cycles as
  // the longest. A shorter chain that stopped after its own length would take
  // the extra edges too, and every bit would land one place off.
  function automatic int longest_clk_chain();
    int longest;
    int length;
    longest = 0;
    for (int i = 0; i < CHAINS - 1; i++) begin
      if ($value$plusargs($sformatf("length%0d=%%d", i), length) && length > longest) begin
        longest = length;
      end
    end
    return longest;
  endfunction

  int capture_cycles = longest_clk_chain();
  logic  capture_load  [CHAINS][MAX_LENGTH];
  logic  capture_check [CHAINS][MAX_LENGTH];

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
    .rst_n      (rst_n),
    .smp_clk    (smp_clk),
    .smp_rst_n  (smp_rst_n),
    .smp_valid  (1'b0),
    .smp_data   (16'd0),
    .desc_valid (1'b0),
    .desc_ready (),
    .desc_data  (64'd0),
    .sym_valid  (),
    .sym_ready  (1'b0),
    .sym_data   (),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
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
      int          ones;
      int          checked;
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

      if (mode_low != 0) begin

        // The reset synchronizers sit in the chains and drive the resets while
        // scan_mode is low, so the first 0 that reaches one holds its domain
        // in reset and only zeros may come out.
        ones  = 0;
        first = -1;
        wait (shifting);
        if (length > 0) begin
          for (int cycle = 0; cycle < length + PATTERN; cycle++) begin
            @(negedge shift_clock);
            if (cycle >= length && (scan_out[i] ^ inverted[0]) !== 1'b0) begin
              ones++;
              if (first < 0) begin
                first      = cycle - length;
                seen_first = scan_out[i] ^ inverted[0];
              end
            end
            scan_in[i] = (cycle < PATTERN) ? pattern[cycle] : 1'b0;
          end
        end
        if (length <= 0) begin
          $display("SKIP  chain %0d low    no length given", i);
        end else if (ones == 0) begin
          $display("PASS  chain %0d low    length %0d, %0d bits held at 0 by the reset", i, length,
                   PATTERN);
        end else begin
          $display("FAIL  chain %0d low    length %0d, %0d of %0d bits not 0 with scan_mode low, first at bit %0d (got %b)",
                   i, length, ones, PATTERN, first, seen_first);
          failures++;
        end
      end else if (capture_path != "") begin

        // load, one capture edge of clk with scan_en low, unload
        checked    = 0;
        mismatches = 0;
        first      = -1;
        if (length <= 0 || i == CHAINS - 1) begin
          loaded++;
        end else begin
          for (int cycle = 0; cycle < capture_cycles; cycle++) begin
            @(negedge shift_clock);
            scan_in[i] = (cycle < capture_cycles - length) ? 1'b0 : capture_load[i][capture_cycles - 1 - cycle];
          end
          loaded++;
          wait (captured);
          for (int cycle = 0; cycle < length; cycle++) begin
            if (capture_check[i][length - 1 - cycle]) begin
              checked++;
              if ((scan_out[i] ^ inverted[0]) !== 1'b1) begin
                mismatches++;
                if (first < 0) begin
                  first      = length - 1 - cycle;
                  seen_first = scan_out[i] ^ inverted[0];
                end
              end
            end
            @(negedge shift_clock);
          end
        end
        if (checked == 0) begin
          $display("SKIP  chain %0d capture no flop behind a clock gate", i);
        end else if (mismatches == 0) begin
          $display("PASS  chain %0d capture length %0d, %0d flops behind closed gates kept their 1",
                   i, length, checked);
        end else begin
          $display("FAIL  chain %0d capture length %0d, %0d of %0d flops behind closed gates changed, first at position %0d (got %b)",
                   i, length, mismatches, checked, first, seen_first);
          failures++;
        end
      end else begin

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
      end
      finished++;
    end
  end

  // ==========================================================================
  // Mode sequences
  // ==========================================================================

  // scan_mode low: a functional reset of both domains first, so that the
  // synchronizers have released when scan_en rises
  initial begin
    if (mode_low != 0) begin
      scan_en   = 1'b0;
      scan_mode = 1'b0;
      rst_n     = 1'b0;
      smp_rst_n = 1'b0;
      #(10 * SLOW_PERIOD);
      rst_n     = 1'b1;
      smp_rst_n = 1'b1;
      #(4 * SLOW_PERIOD);
      scan_en   = 1'b1;
    end
    shifting = 1;
  end

  // capture: scan_en is low for one rising edge of clk once every clk chain
  // is loaded
  initial begin
    int chain;
    int position;
    int load;
    int check;
    int file;
    if (capture_path != "") begin
      for (int i = 0; i < CHAINS; i++) begin
        for (int n = 0; n < MAX_LENGTH; n++) begin
          capture_load[i][n]  = 1'b0;
          capture_check[i][n] = 1'b0;
        end
      end
      file = $fopen(capture_path, "r");
      if (file == 0) begin
        $display("FAIL  capture      cannot read %s", capture_path);
        $finish;
      end
      while ($fscanf(file, "%d %d %d %d", chain, position, load, check) == 4) begin
        capture_load[chain][position]  = load[0];
        capture_check[chain][position] = check[0];
      end
      $fclose(file);
      wait (loaded == CHAINS);
      @(negedge clk);
      scan_en = 1'b0;
      @(negedge clk);
      scan_en  = 1'b1;
      captured = 1;
    end
  end

  // ==========================================================================
  // End
  // ==========================================================================

  initial begin
    string run;
    run = "";
    if (mode_low != 0) begin
      run = " with scan_mode low";
    end else if (capture_path != "") begin
      run = " capture";
    end
    wait (finished == CHAINS);
    $display("scan shift%s: %0d of %0d chains failed", run, failures, CHAINS);
    $finish;
  end

endmodule
