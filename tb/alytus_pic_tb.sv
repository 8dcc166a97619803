// ============================================================================
// alytus_pic_tb.sv : self-checking top-level testbench
// ============================================================================

// The single-port SRAM models register here and report each write that also
// reads. The testbench never names their pins, because a netlist names the
// macro instances differently.
package sram_usage;

  bit    armed;
  string names   [$];
  int    writes  [$];
  string reports [$];

  function automatic int enter(string name);
    names.push_back(name);
    writes.push_back(0);
    return names.size() - 1;
  endfunction

  function automatic void sample(int index, bit write, bit conflict, int address);
    if (write) begin
      writes[index]++;
    end
    if (conflict) begin
      reports.push_back($sformatf("%s: A_REN high while A_WEN is high, address %0d", names[index],
                                  address));
    end
  endfunction

endpackage

module alytus_pic_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Vector limits and codes
  // ==========================================================================

  localparam int          MAX_SAMPLES    = 131072;
  localparam int          MAX_EVENTS     = 4096;
  localparam int          MAX_WORDS      = 16384;
  localparam int          MAX_WINDOWS    = 256;
  localparam int          MAX_PACKETS    = 8192;
  localparam int          MAX_REPORTS    = 40;
  localparam logic [31:0] MAGIC          = 32'hA17A_5001;

  localparam real         SMP_PERIOD_NS  = 16.276;
  localparam int          POWER_UP       = 20;
  localparam int          IGNORE_CYCLES  = 16;
  localparam int          TAIL_CYCLES    = 4000;

  localparam int          OP_PACKET      = 1;
  localparam int          OP_RESET       = 2;
  localparam int          OP_RATE        = 3;
  localparam int          OP_SYM_MODE    = 4;
  localparam int          OP_DESC_MODE   = 5;
  localparam int          OP_END         = 6;

  localparam int          SYM_ALWAYS     = 0;
  localparam int          SYM_RANDOM     = 1;
  localparam int          SYM_SPELLS     = 2;
  localparam int          SYM_SLOW       = 3;

  localparam int          FLAG_LOSSY     = 1;
  localparam int          FLAG_TIMED     = 2;
  localparam int          FLAG_ABORTED   = 4;
  localparam int          FLAG_FULL_LOAD = 8;
  localparam int          FLAG_NO_SWEEP  = 16;
  localparam int          FLAG_SWEPT     = 32;
  localparam int          FLAG_WAITED    = 64;
  localparam int          FLAG_CHOICE    = 128;

  localparam int          SWEEP_MIN      = 1024;
  localparam int          SWEEP_LIMIT    = 1088;
  localparam int          WINDOW_LIMIT   = 30666;
  localparam int          LIST_WAIT      = 256;

  // A window may spend at most the budget's spare 202 cycles (28 x 1,088
  // against 30,666) outside its sweeps, on code expansion and first loads.
  localparam int          WINDOW_LEAD    = 202;
  localparam logic [31:0] LOST_FIELD     = 32'h0000_7F00;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        smp_clk;
  logic        smp_rst_n;
  logic        smp_valid;
  logic [15:0] smp_data;
  logic        desc_valid;
  logic        desc_ready;
  logic [63:0] desc_data;
  logic        sym_valid;
  logic        sym_ready;
  logic [31:0] sym_data;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  alytus_pic dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_clk    (smp_clk),
    .smp_rst_n  (smp_rst_n),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .sym_valid  (sym_valid),
    .sym_ready  (sym_ready),
    .sym_data   (sym_data),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  string        test_name;
  logic [31:0]  meta     [0:15];
  logic [15:0]  samples  [0:MAX_SAMPLES-1];
  logic [127:0] events   [0:MAX_EVENTS-1];
  logic [63:0]  expected [0:MAX_WORDS-1];
  logic [127:0] windows  [0:MAX_WINDOWS-1];

  int sample_count;
  int event_count;
  int word_count;
  int window_count;
  int watchdog_us;
  int expect_loss;
  int print_figures;
  int desc_stall_needed;

  function automatic int event_trigger(int index);
    return int'(events[index][127:96]);
  endfunction

  function automatic int event_op(int index);
    return int'(events[index][95:88]);
  endfunction

  function automatic int event_arg(int index);
    return int'(events[index][87:64]);
  endfunction

  function automatic int window_cycles_low(int index);
    return int'(windows[index][127:112]);
  endfunction

  function automatic int window_cycles_high(int index);
    return int'(windows[index][111:96]);
  endfunction

  function automatic int window_epoch(int index);
    return int'(windows[index][95:80]);
  endfunction

  function automatic int window_number(int index);
    return int'(windows[index][79:64]);
  endfunction

  function automatic int window_deadline(int index);
    return int'(windows[index][63:40]);
  endfunction

  function automatic int window_first(int index);
    return int'(windows[index][39:24]);
  endfunction

  function automatic int window_bursts(int index);
    return int'(windows[index][23:16]);
  endfunction

  function automatic int window_sweeps(int index);
    return int'(windows[index][15:8]);
  endfunction

  function automatic int window_flags(int index);
    return int'(windows[index][7:0]);
  endfunction

  function automatic int window_words(int index);
    return 9 * window_bursts(index) + 2;
  endfunction

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int error_count;
  bit finished;

  task automatic fail(string text);
    error_count++;
    if (error_count <= MAX_REPORTS) begin
      $display("MISMATCH %s at %0.3f us: %s", test_name, $realtime / 1000.0, text);
    end
    if (error_count == MAX_REPORTS) begin
      $display("MISMATCH %s: further reports suppressed", test_name);
    end
  endtask

  // The simulator adds its own lines after $finish, so the verdict is the
  // last line this task prints and nothing of the testbench follows it.
  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // A local xorshift keeps the stimulus independent of the simulator's own
  // generator, which gate-level runs reseed.
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    logic [31:0] value;
    value = random_state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state = value;
    return value;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real clk_period_ns;

  initial begin
    clk = 1'b0;
    clk_period_ns = 8.695;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    smp_clk = 1'b0;
    forever begin
      #(SMP_PERIOD_NS / 2.0);
      smp_clk = ~smp_clk;
    end
  end

  // ==========================================================================
  // Descriptor queue
  // ==========================================================================

  logic [63:0] packet_queue [0:MAX_PACKETS-1];
  int queue_write;
  int queue_read;

  task automatic push_packet(logic [63:0] word);
    if (queue_write >= MAX_PACKETS) begin
      fail("descriptor queue overflow in the testbench");
      return;
    end
    packet_queue[queue_write] = word;
    queue_write++;
  endtask

  // ==========================================================================
  // Sample driver and events
  // ==========================================================================

  int  samples_driven;
  int  sample_rate;
  bit  force_gap;
  bit  stream_ended;
  int  sym_mode;
  int  sym_first;
  int  sym_second;
  int  desc_max_gap;
  int  reset_count;
  int  first_access_pending;
  int  first_access_count;

  // Packets of argument 2 are pushed lead_ps ahead of the reset's edge, so
  // the port may take them just before the clk domain sees the reset.
  task automatic reset_pulse(int kind, int phase, int length, int delta_ps, int lead_ps, int first,
                             int last);
    int early;
    int during;
    early = (length - 2 < 6) ? length - 2 : 6;
    during = 0;
    repeat (phase) @(posedge smp_clk);
    #((delta_ps - lead_ps) / 1000.0);
    for (int i = first; i < last; i++) begin
      if (event_arg(i) == 2) begin
        push_packet(events[i][63:0]);
      end
    end
    #(lead_ps / 1000.0);
    if (trace_words) begin
      $display("reset %0d at %0.3f ns, %0d packets around it", kind, $realtime, last - first);
    end
    if ((kind & 1) != 0) begin
      rst_n = 1'b0;
    end
    if ((kind & 2) != 0) begin
      smp_rst_n = 1'b0;
    end
    reset_count++;
    #(early * SMP_PERIOD_NS);
    for (int i = first; i < last; i++) begin
      if (event_arg(i) == 1) begin
        push_packet(events[i][63:0]);
        during++;
      end
    end
    if ((kind & 1) != 0 && during > 0) begin
      first_access_pending++;
    end
    #((length - early) * SMP_PERIOD_NS);
    if ((kind & 1) != 0) begin
      rst_n = 1'b1;
    end
    if ((kind & 2) != 0) begin
      smp_rst_n = 1'b1;
      repeat (IGNORE_CYCLES) @(posedge smp_clk);
    end
  endtask

  task automatic run_events(ref int index);
    int op;
    int arg;
    int first;
    int last;
    while (index < event_count && event_trigger(index) == samples_driven) begin
      op = event_op(index);
      arg = event_arg(index);
      case (op)
        OP_PACKET: begin
          push_packet(events[index][63:0]);
          index++;
        end
        OP_RESET: begin
          first = index + 1;
          last = first;
          while (last < event_count && event_trigger(last) == samples_driven
                 && event_op(last) == OP_PACKET
                 && (event_arg(last) == 1 || event_arg(last) == 2)) begin
            last++;
          end
          if ((arg & 3) == 1) begin

            // rst_n alone runs beside the sample stream, so its arguments are
            // copied before the loop moves on
            fork
              automatic int phase = (arg >> 2) & 255;
              automatic int length = (arg >> 10) & 255;
              automatic int delta = int'(events[index][15:0]);
              automatic int lead = int'(events[index][31:16]);
              automatic int from = first;
              automatic int to = last;
              reset_pulse(1, phase, length, delta, lead, from, to);
            join_none
          end else begin
            reset_pulse(arg & 3, (arg >> 2) & 255, (arg >> 10) & 255, int'(events[index][15:0]),
                        int'(events[index][31:16]), first, last);
            force_gap = 1;
          end
          index = last;
        end
        OP_RATE: begin
          sample_rate = arg;
          index++;
        end
        OP_SYM_MODE: begin
          sym_mode = arg;
          sym_first = int'(events[index][15:0]);
          sym_second = int'(events[index][31:16]);
          index++;
        end
        OP_DESC_MODE: begin
          desc_max_gap = int'(events[index][31:0]);
          index++;
        end
        OP_END: begin
          stream_ended = 1;
          index++;
        end
        default: begin
          fail($sformatf("unknown event code %0d", op));
          index++;
        end
      endcase
    end
  endtask

  // ==========================================================================
  // Output checker
  // ==========================================================================

  int window_index;
  int word_position;
  bit lost_pending;
  int bursts_received [0:MAX_WINDOWS-1];
  int snapshot_low    [0:MAX_WINDOWS-1];
  int snapshot_high   [0:MAX_WINDOWS-1];
  int words_received;
  int bursts_lost_total;
  int windows_lost_total;
  int deadline_window;
  int longest_sweep;
  int longest_window;
  bit trace_words;

  function automatic string window_name(int index);
    return $sformatf("window %0d (grid %0d)", window_number(index), window_epoch(index));
  endfunction

  function automatic string symbol_text(logic [7:0] value);
    return $sformatf("(%0d,%0d)", $signed(value[3:0]), $signed(value[7:4]));
  endfunction

  task automatic report_word(int index, int position, logic [31:0] got, logic [31:0] want);
    int bursts;
    int burst;
    int slot;
    string text;
    bursts = window_bursts(index);
    if (position < 9 * bursts) begin
      burst = position / 9;
      slot = position % 9;
      if (slot == 0) begin
        fail($sformatf("%s burst %0d header expected %08h got %08h", window_name(index), burst,
                       want, got));
      end else begin
        text = "";
        for (int j = 0; j < 4; j++) begin
          if (got[8*j +: 8] != want[8*j +: 8]) begin
            text = {text, $sformatf(" symbol %0d expected %s got %s;", 4 * (slot - 1) + j,
                                    symbol_text(want[8*j +: 8]), symbol_text(got[8*j +: 8]))};
          end
        end
        fail($sformatf("%s burst %0d word %0d expected %08h got %08h:%s", window_name(index),
                       burst, slot - 1, want, got, text));
      end
    end else if (position == 9 * bursts) begin
      fail($sformatf("%s status expected %08h got %08h", window_name(index), want, got));
    end else begin
      fail($sformatf("%s timing word expected type 11, got %08h", window_name(index), got));
    end
  endtask

  task automatic check_timing(int index, logic [31:0] word);
    int sweep;
    int cycles;
    int flags;
    int sweeps;
    sweep = int'(word[10:0]);
    cycles = int'(word[26:11]);
    flags = window_flags(index);
    sweeps = window_sweeps(index);
    if (word[31:27] != 5'b11000) begin
      fail($sformatf("%s timing word %08h has a wrong type or reserved bits", window_name(index),
                     word));
      return;
    end

    // sweep count
    if ((flags & FLAG_NO_SWEEP) != 0 && sweep != 0) begin
      fail($sformatf("%s completed no sweep but reports sweep_cycles %0d", window_name(index),
                     sweep));
    end else if ((flags & (FLAG_TIMED | FLAG_SWEPT)) != 0
                 && (sweep < SWEEP_MIN || sweep > SWEEP_LIMIT)) begin
      fail($sformatf("%s sweep_cycles %0d outside %0d to %0d", window_name(index), sweep,
                     SWEEP_MIN, SWEEP_LIMIT));
    end else if (sweep != 0 && (sweep < SWEEP_MIN || sweep > SWEEP_LIMIT)) begin
      fail($sformatf("%s sweep_cycles %0d neither 0 nor within %0d to %0d", window_name(index),
                     sweep, SWEEP_MIN, SWEEP_LIMIT));
    end

    // window count
    if (window_cycles_high(index) > 0) begin
      if (cycles < window_cycles_low(index) || cycles > window_cycles_high(index)) begin
        fail($sformatf("%s window_cycles %0d outside %0d to %0d", window_name(index), cycles,
                       window_cycles_low(index), window_cycles_high(index)));
      end
    end else if ((flags & FLAG_TIMED) != 0) begin
      if (cycles > WINDOW_LIMIT || cycles < SWEEP_MIN * sweeps
          || cycles > sweeps * sweep + WINDOW_LEAD) begin
        fail($sformatf("%s window_cycles %0d outside %0d to %0d (%0d sweeps of at most %0d)",
                       window_name(index), cycles, SWEEP_MIN * sweeps,
                       sweeps * sweep + WINDOW_LEAD < WINDOW_LIMIT ? sweeps * sweep + WINDOW_LEAD
                                                                   : WINDOW_LIMIT,
                       sweeps, sweep));
      end
    end else if (cycles > WINDOW_LIMIT) begin
      fail($sformatf("%s window_cycles %0d above %0d", window_name(index), cycles, WINDOW_LIMIT));
    end

    // throughput figures
    if ((flags & FLAG_TIMED) != 0) begin
      if (sweep > longest_sweep) begin
        longest_sweep = sweep;
      end
      if ((flags & FLAG_FULL_LOAD) != 0 && cycles > longest_window) begin
        longest_window = cycles;
      end
    end
  endtask

  task automatic check_status(int index, logic [31:0] got, int kept);
    logic [31:0] want;
    logic [31:0] mask;
    int bursts;
    want = expected[window_first(index) + 9 * window_bursts(index)][31:0];
    mask = expected[window_first(index) + 9 * window_bursts(index)][63:32];
    bursts = window_bursts(index);
    if (((got ^ want) & mask & ~LOST_FIELD) != 0) begin
      report_word(index, 9 * bursts, got, want);
    end
    if ((mask & LOST_FIELD) != 0 && int'(got[14:8]) != bursts - kept) begin
      fail($sformatf("%s status %08h counts %0d bursts lost, %0d were not sent",
                     window_name(index), got, got[14:8], bursts - kept));
    end
    if (got[0] != lost_pending) begin
      fail($sformatf("%s status %08h has window_lost %0d, expected %0d", window_name(index), got,
                     got[0], lost_pending));
    end
    lost_pending = 0;
    bursts_lost_total += bursts - kept;
    if ((window_flags(index) & FLAG_LOSSY) != 0 && snapshot_low[index] >= 0) begin
      if (kept < snapshot_low[index] || kept > snapshot_high[index] + 2) begin
        fail($sformatf("%s kept %0d bursts; %0d to %0d were sent around its deadline",
                       window_name(index), kept, snapshot_low[index], snapshot_high[index]));
      end
    end
  endtask

  function automatic bit header_matches(int index, int position, logic [31:0] word);
    logic [63:0] entry;
    if (position >= 9 * window_bursts(index) || position % 9 != 0) begin
      return 0;
    end
    entry = expected[window_first(index) + position];
    return ((word ^ entry[31:0]) & entry[63:32]) == 0;
  endfunction

  function automatic bit status_could_be(int index, logic [31:0] word, bit lost, int kept);
    logic [63:0] entry;
    entry = expected[window_first(index) + 9 * window_bursts(index)];
    if (((word ^ entry[31:0]) & entry[63:32] & ~(LOST_FIELD | 32'h1)) != 0) begin
      return 0;
    end
    if (int'(word[14:8]) != window_bursts(index) - kept && (entry[63:32] & LOST_FIELD) != 0) begin
      return 0;
    end
    return word[0] == lost;
  endfunction

  task automatic lose_window(int index);
    if ((window_flags(index) & FLAG_LOSSY) == 0) begin
      fail($sformatf("%s lost whole, or its words are out of order", window_name(index)));
    end
    windows_lost_total++;
    bursts_lost_total += window_bursts(index) - bursts_received[index];
    lost_pending = 1;
    window_index = index + 1;
    word_position = 0;
  endtask

  // ==========================================================================
  // Windows with more than one outcome
  // ==========================================================================

  // Entries flagged FLAG_CHOICE and the entry after them are the outcomes
  // that one window may have. Every word narrows the outcomes to those that
  // match it, and the words are checked against the first one left. A
  // mismatch of all is reported against the first outcome that matched
  // the words before it.
  logic [31:0] choice_alive;

  function automatic int choice_group(int index);
    int size;
    size = 1;
    while (index + size < window_count && (window_flags(index + size - 1) & FLAG_CHOICE) != 0) begin
      size++;
    end
    return size;
  endfunction

  function automatic int choose_outcome(int start, int group, int position, logic [31:0] word);
    int matching;
    int bursts;
    logic [63:0] entry;
    logic [31:0] mask;
    matching = 0;
    for (int i = 0; i < group; i++) begin
      if (choice_alive[i]) begin
        bursts = window_bursts(start + i);
        entry = expected[window_first(start + i) + position];
        mask = entry[63:32];
        if (position == 9 * bursts) begin
          mask = mask & ~LOST_FIELD;
        end
        if (position == 9 * bursts + 1 || ((word ^ entry[31:0]) & mask) == 0) begin
          matching = matching | (1 << i);
        end
      end
    end
    if (matching != 0) begin
      choice_alive = matching;
    end
    for (int i = 0; i < group; i++) begin
      if (choice_alive[i]) begin
        return start + i;
      end
    end
    return start;
  endfunction

  task automatic receive_word(logic [31:0] word);
    int index;
    int group;
    int bursts;
    int position;
    logic [63:0] entry;
    bit lossy;
    bit done;
    words_received++;
    if (trace_words) begin
      $display("word %08h at %0.3f us, window %0d position %0d", word, $realtime / 1000.0,
               window_index, word_position);
    end
    done = 0;
    while (!done) begin
      index = window_index;
      if (index >= window_count) begin
        fail($sformatf("word %08h after the last expected window", word));
        return;
      end
      group = choice_group(index);
      if (group > 1) begin
        if (word_position == 0) begin
          choice_alive = (32'h1 << group) - 32'h1;
        end
        index = choose_outcome(window_index, group, word_position, word);
      end
      bursts = window_bursts(index);
      position = word_position;
      entry = expected[window_first(index) + position];
      lossy = (window_flags(index) & FLAG_LOSSY) != 0;
      done = 1;

      // strict windows: word by word
      if (!lossy) begin
        if (position == 9 * bursts) begin
          check_status(index, word, bursts);
        end else if (position == 9 * bursts + 1) begin
          check_timing(index, word);
        end else if (((word ^ entry[31:0]) & entry[63:32]) != 0) begin
          report_word(index, position, word, entry[31:0]);
        end
      end

      // windows that may lose bursts or be lost whole
      else if (position < 9 * bursts && position % 9 != 0) begin
        if (((word ^ entry[31:0]) & entry[63:32]) != 0) begin
          report_word(index, position, word, entry[31:0]);
        end
      end else if (position <= 9 * bursts) begin
        if (word[31:30] == 2'b10 && status_could_be(index, word, lost_pending, position / 9)) begin
          check_status(index, word, position / 9);
          word_position = 9 * bursts;
        end else if (word[31:30] == 2'b11) begin
          fail($sformatf("%s timing word %08h without a status word", window_name(index), word));
        end else if (word[31:30] != 2'b01 || !header_matches(index, position, word)) begin

          // neither the next burst nor the status of this window, so the
          // rest of the window was lost
          lose_window(index);
          done = 0;
          continue;
        end
      end else if (word[31:30] != 2'b11) begin

        // the status was sent and the timing word lost
        windows_lost_total++;
        lost_pending = 1;
        window_index = index + 1;
        word_position = 0;
        done = 0;
        continue;
      end else begin
        check_timing(index, word);
      end

      // advance
      if (word_position < 9 * bursts && word_position % 9 == 8) begin
        bursts_received[index]++;
      end
      word_position++;
      if (word_position == 9 * bursts + 2) begin
        if (group > 1) begin
          $display("test %s: %s took outcome %0d of %0d", test_name, window_name(index),
                   index - window_index + 1, group);
        end
        window_index += group;
        word_position = 0;
      end
    end
  endtask

  // ==========================================================================
  // Port drivers and monitors
  // ==========================================================================

  int  desc_gap;
  int  desc_stall;
  int  desc_stall_longest;
  int  sym_spell;
  int  sym_count;
  bit  sym_held;
  logic [31:0] sym_held_data;
  bit  checks_enabled;

  // Handshakes are judged at the falling edge, where every signal is settled
  // for the next rising edge, and inputs change 1 ns after the rising edge.
  initial begin : port_agent
    bit desc_take;
    bit sym_take;
    logic [31:0] sym_word;
    forever begin
      @(negedge clk);
      desc_take = desc_valid && desc_ready;
      sym_take = sym_valid && sym_ready;
      sym_word = sym_data;

      if (checks_enabled) begin
        if (!rst_n && desc_ready) begin
          fail("desc_ready high while rst_n is low");
        end
        if (!rst_n && sym_valid) begin
          fail("sym_valid high while rst_n is low");
        end
        if (rst_n && sym_held && (!sym_valid || sym_data != sym_held_data)) begin
          fail($sformatf("sym_valid or sym_data changed before the word %08h was taken",
                         sym_held_data));
        end
        if (rst_n && desc_valid && !desc_ready) begin
          desc_stall++;
          if (desc_stall > desc_stall_longest) begin
            desc_stall_longest = desc_stall;
          end
        end else begin
          desc_stall = 0;
        end
        if (first_access_pending > 0 && rst_n && desc_ready) begin
          if (desc_valid) begin
            first_access_count++;
          end else begin
            fail("no packet offered in the first cycle after rst_n");
          end
          first_access_pending--;
        end
      end
      sym_held = rst_n && sym_valid && !sym_take;
      sym_held_data = sym_data;

      @(posedge clk);
      if (sym_take && checks_enabled) begin
        receive_word(sym_word);
      end
      if (desc_take) begin
        queue_read++;
        desc_gap = desc_max_gap > 0 ? int'(next_random() % (desc_max_gap + 1)) : 0;
      end

      #1;
      if (!desc_valid || desc_take) begin
        if (queue_read < queue_write && desc_gap == 0) begin
          desc_valid = 1'b1;
          desc_data = packet_queue[queue_read];
        end else begin
          desc_valid = 1'b0;
          if (desc_gap > 0) begin
            desc_gap--;
          end
        end
      end

      case (sym_mode)
        SYM_ALWAYS: sym_ready = 1'b1;
        SYM_RANDOM: sym_ready = (next_random() % 256) < sym_first;
        SYM_SPELLS: begin
          if (sym_spell == 0) begin
            sym_ready = ~sym_ready;
            sym_spell = 1 + int'(next_random() % (sym_ready ? sym_second : sym_first));
          end
          sym_spell--;
        end
        SYM_SLOW: begin
          sym_count++;
          sym_ready = sym_first <= 1 || sym_count % sym_first == 0;
        end
        default: sym_ready = 1'b1;
      endcase
    end
  end

  // ==========================================================================
  // Single-port SRAM usage
  // ==========================================================================

  localparam int    SRAM_COUNT = 6;
  localparam string SRAM_NAMES [SRAM_COUNT] = '{
    "u_datapath.u_smp0.u_macro",
    "u_datapath.u_smp1.u_macro",
    "u_datapath.u_smp2.u_macro",
    "u_symbol_path.u_sym0.u_macro",
    "u_symbol_path.u_sym1.u_macro",
    "u_descriptor_bank.u_desc.u_macro"
  };

  int sram_index [SRAM_COUNT];

  function automatic bit ends_with(string text, string tail);
    if (text.len() < tail.len()) begin
      return 0;
    end
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  // A bank without its model would go unchecked, so it fails the run
  task automatic check_sram_models();
    int found;
    if (sram_usage::names.size() != SRAM_COUNT) begin
      fail($sformatf("%0d single-port SRAM models registered, expected %0d",
                     sram_usage::names.size(), SRAM_COUNT));
    end
    for (int i = 0; i < SRAM_COUNT; i++) begin
      found = 0;
      sram_index[i] = -1;
      foreach (sram_usage::names[j]) begin
        if (ends_with(sram_usage::names[j], SRAM_NAMES[i])) begin
          found++;
          sram_index[i] = j;
        end
      end
      if (found != 1) begin
        fail($sformatf("%0d single-port SRAM models registered as %s, expected one", found,
                       SRAM_NAMES[i]));
      end
    end
    sram_usage::armed = 1;
  endtask

  function automatic string sram_writes();
    string text;
    text = "";
    for (int i = 0; i < SRAM_COUNT; i++) begin
      text = {text, $sformatf(" %s %0d", SRAM_NAMES[i],
                              sram_index[i] < 0 ? 0 : sram_usage::writes[sram_index[i]])};
    end
    return text;
  endfunction

  initial begin : sram_monitor
    forever begin
      @(negedge clk);
      while (sram_usage::reports.size() > 0) begin
        fail(sram_usage::reports.pop_front());
      end
    end
  end

  // ==========================================================================
  // Deadline snapshots
  // ==========================================================================

  task automatic take_snapshot(int index);
    snapshot_low[index] = bursts_received[index];
    fork
      begin
        repeat ((window_flags(index) & FLAG_WAITED) != 0 ? 64 + LIST_WAIT : 64) @(posedge clk);
        snapshot_high[index] = bursts_received[index];
      end
    join_none
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic load_vectors();
    string folder;
    folder = {"tests/cases/", test_name, "/"};
    for (int i = 0; i < 16; i++) begin
      meta[i] = 32'h0;
    end
    $readmemh({folder, "meta.hex"}, meta);
    if (meta[0] != MAGIC) begin
      fail($sformatf("no vectors for test '%s' in %s", test_name, folder));
      finish_run();
    end
    sample_count = int'(meta[2]);
    event_count = int'(meta[3]);
    word_count = int'(meta[4]);
    window_count = int'(meta[5]);
    watchdog_us = int'(meta[6]);
    expect_loss = int'(meta[7][0]);
    print_figures = int'(meta[7][1]);
    desc_stall_needed = int'(meta[8]);
    random_state = meta[9] | 32'h1;
    if (sample_count > MAX_SAMPLES || event_count > MAX_EVENTS || word_count > MAX_WORDS
        || window_count > MAX_WINDOWS) begin
      fail("vector files exceed the testbench arrays");
      finish_run();
    end
    $readmemh({folder, "samples.hex"}, samples, 0, sample_count - 1);
    $readmemh({folder, "events.hex"}, events, 0, event_count - 1);
    $readmemh({folder, "expect.hex"}, expected, 0, word_count - 1);
    $readmemh({folder, "windows.hex"}, windows, 0, window_count - 1);
    $display("test %s: %0d samples, %0d events, %0d windows, %0d words, vectors for LANES = %0d",
             test_name, sample_count, event_count, window_count, word_count, meta[1]);
  endtask

  initial begin : watchdog
    #1;
    wait (watchdog_us > 0);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog after %0d us: window %0d of %0d, word %0d", watchdog_us,
                   window_index, window_count, word_position));
    finish_run();
  end

  initial begin : stimulus
    int event_index;
    int gap;

    rst_n = 1'b1;
    smp_rst_n = 1'b1;
    smp_valid = 1'b0;
    smp_data = 16'h0;
    desc_valid = 1'b0;
    desc_data = 64'h0;
    sym_ready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'h0;
    error_count = 0;
    finished = 0;
    queue_write = 0;
    queue_read = 0;
    samples_driven = 0;
    sample_rate = 8;
    force_gap = 1;
    stream_ended = 0;
    sym_mode = SYM_ALWAYS;
    sym_first = 0;
    sym_second = 0;
    desc_max_gap = 0;
    reset_count = 0;
    first_access_pending = 0;
    first_access_count = 0;
    window_index = 0;
    word_position = 0;
    lost_pending = 0;
    words_received = 0;
    bursts_lost_total = 0;
    windows_lost_total = 0;
    deadline_window = 0;
    longest_sweep = 0;
    longest_window = 0;
    desc_gap = 0;
    desc_stall = 0;
    desc_stall_longest = 0;
    sym_spell = 0;
    sym_count = 0;
    sym_held = 0;
    sym_held_data = 32'h0;
    checks_enabled = 0;
    watchdog_us = 0;
    for (int i = 0; i < MAX_WINDOWS; i++) begin
      bursts_received[i] = 0;
      snapshot_low[i] = -1;
      snapshot_high[i] = -1;
    end
    trace_words = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    load_vectors();

    // power-up: both resets, then the ignore period of the sample port
    #1;
    rst_n = 1'b0;
    smp_rst_n = 1'b0;
    repeat (POWER_UP + 1) @(posedge smp_clk);
    #1;
    checks_enabled = 1;
    check_sram_models();
    rst_n = 1'b1;
    smp_rst_n = 1'b1;
    repeat (IGNORE_CYCLES) @(posedge smp_clk);

    // sample stream
    event_index = 0;
    forever begin
      run_events(event_index);
      if (stream_ended || samples_driven == sample_count) begin
        break;
      end
      gap = force_gap ? 1 : sample_rate;
      force_gap = 0;
      repeat (gap - 1) @(posedge smp_clk);
      #1;
      smp_valid = 1'b1;
      smp_data = samples[samples_driven];
      @(posedge smp_clk);
      #1;
      smp_valid = 1'b0;
      samples_driven++;
      while (deadline_window < window_count
             && (window_deadline(deadline_window) == 0
                 || window_deadline(deadline_window) < samples_driven)) begin
        deadline_window++;
      end
      while (deadline_window < window_count && window_deadline(deadline_window) == samples_driven) begin
        take_snapshot(deadline_window);
        deadline_window++;
      end
    end
    if (event_index != event_count) begin
      fail($sformatf("%0d events left when the sample stream ended", event_count - event_index));
    end

    // drain the output, then watch for stray words
    wait (window_index >= window_count);
    repeat (TAIL_CYCLES) @(posedge clk);

    $display("test %s: %0d words, %0d windows checked, %0d resets, %0d first accesses after rst_n",
             test_name, words_received, window_index, reset_count, first_access_count);
    $display("test %s: longest sweep %0d cycles, longest full window %0d cycles, descriptor stall %0d cycles",
             test_name, longest_sweep, longest_window, desc_stall_longest);
    $display("test %s: single-port SRAM writes checked:%s", test_name, sram_writes());
    if (expect_loss != 0) begin
      $display("test %s: %0d bursts lost, %0d windows lost whole", test_name, bursts_lost_total,
               windows_lost_total);
      if (bursts_lost_total == 0 || windows_lost_total == 0) begin
        fail("a decoder this slow must lose bursts and whole windows");
      end
    end
    if (desc_stall_needed > 0 && desc_stall_longest < desc_stall_needed) begin
      fail($sformatf("longest descriptor stall %0d cycles, expected at least %0d",
                     desc_stall_longest, desc_stall_needed));
    end
    if (queue_read != queue_write) begin
      fail($sformatf("%0d descriptor packets never taken", queue_write - queue_read));
    end
    if (print_figures != 0) begin
      $display("FIGURE sweep_cycles %0d", longest_sweep);
      $display("FIGURE window_cycles %0d", longest_window);
    end
    finish_run();
  end

endmodule
