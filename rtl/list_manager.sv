// ============================================================================
// list_manager.sv : packet decode, list slots, counts and configuration
// ============================================================================

module list_manager
  import alytus_pkg::*;
#(
  parameter int LANES = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        grid_restart,

  // skid buffer head
  input  logic        packet_valid,
  input  logic [63:0] packet_data,
  output logic        packet_pop,

  // half-window events
  input  logic        half_start,
  input  logic [15:0] half_number,
  input  logic        window_ready,
  input  logic [1:0]  window_bank_first,
  input  logic [1:0]  window_bank_second,

  // descriptor bank
  output logic        write_valid,
  output logic [7:0]  write_address,
  output logic [63:0] write_data,
  input  logic        write_grant,

  // window due, offer and list release
  output logic        window_due,
  output logic        offer_valid,
  output logic [15:0] offer_window,
  output logic [1:0]  offer_bank_first,
  output logic [1:0]  offer_bank_second,
  output logic        offer_list,
  output logic        offer_slot,
  output logic [6:0]  offer_bursts,
  output logic [2:0]  offer_rejected,
  output logic [2:0]  offer_duplicate,
  output logic [5:0]  offer_dropped,
  output config_t     offer_config,
  input  logic [1:0]  list_release
);

  localparam logic [6:0] CAPACITY  = 7'(4 * LANES);
  localparam logic [7:0] WAIT_LAST = 8'd254;

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_OPEN,
    SLOT_CLOSED,
    SLOT_ACTIVE
  } slot_state_t;

  slot_state_t slot_state  [2];
  logic [15:0] slot_window [2];
  logic [6:0]  slot_count  [2];
  slot_state_t state_next  [2];
  logic [15:0] window_next [2];
  logic [6:0]  count_next  [2];

  config_t     config_q;
  logic        discarding;
  logic        next_known;
  logic [15:0] next_window;
  logic [2:0]  rejected_count;
  logic [2:0]  duplicate_count;
  logic [5:0]  dropped_count;

  logic [1:0]  packet_type;
  logic [15:0] end_window;
  logic [15:0] end_distance;
  logic        take;
  logic        discard;
  logic        open_found;
  logic        open_slot;
  logic        free_found;
  logic        free_slot;
  logic        list_found;
  logic        list_slot;
  logic [6:0]  list_count;
  logic        list_full;
  logic        late;
  logic        early;
  logic        duplicate;
  logic        append;
  logic        drop;
  logic        close;
  logic        reject;

  logic        due_now;
  logic        waiting;
  logic [7:0]  wait_count;
  logic        start_decided;
  logic        starting;
  logic [1:0]  claim_hit;
  logic [1:0]  stale;
  logic [15:0] stale_distance [2];
  logic        claim_slot;

  logic [15:0] flag_window;
  logic        judging;
  logic [15:0] judge_distance [2];
  logic [1:0]  judge_reject;
  logic [3:0]  rejected_total;

  // ==========================================================================
  // Packet decode
  // ==========================================================================

  assign packet_type = packet_data[63:62];
  assign end_window  = packet_data[15:0];
  assign discard     = discarding | grid_restart;

  // Half-window events and window starts go first, so a packet never acts
  // in those cycles and the counts never meet their clear.
  assign take = packet_valid & ~half_start & ~starting;

  assign open_found = (slot_state[0] == SLOT_OPEN) | (slot_state[1] == SLOT_OPEN);
  assign open_slot  = (slot_state[1] == SLOT_OPEN);
  assign free_found = (slot_state[0] == SLOT_FREE) | (slot_state[1] == SLOT_FREE);
  assign free_slot  = (slot_state[0] != SLOT_FREE);
  assign list_found = open_found | free_found;
  assign list_slot  = open_found ? open_slot : free_slot;
  assign list_count = open_found ? slot_count[open_slot] : 7'd0;
  assign list_full  = (list_count >= CAPACITY);

  // late: below the next window, early: two or more past it
  assign end_distance = end_window - next_window;
  assign late         = next_known & end_distance[15];
  assign early        = next_known & ~end_distance[15] & (end_distance > 16'd1);

  always_comb begin
    duplicate = 1'b0;
    for (int i = 0; i < 2; i++) begin
      if ((slot_state[i] == SLOT_CLOSED || slot_state[i] == SLOT_ACTIVE) && slot_window[i] == end_window) begin
        duplicate = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Packet actions
  // ==========================================================================

  assign write_valid   = take & ~discard & (packet_type == PACKET_BURST) & list_found & ~list_full;
  assign write_address = {1'b0, list_slot, list_count[5:0]};
  assign write_data    = packet_data;

  assign append = write_valid & write_grant;
  assign drop   = take & ~discard & (packet_type == PACKET_BURST) & list_found & list_full;
  assign close  = take & ~discard & (packet_type == PACKET_END) & list_found & ~late & ~early & ~duplicate;
  assign reject = take & ~discard & (packet_type == PACKET_END) & list_found & (late | early | duplicate);

  // a burst or end-of-list waits only while no list can take it
  always_comb begin
    packet_pop = 1'b0;
    if (take) begin
      if (discard || packet_type == PACKET_CONFIG || packet_type == PACKET_RESTART) begin
        packet_pop = 1'b1;
      end else if (packet_type == PACKET_BURST) begin
        packet_pop = append | drop;
      end else begin
        packet_pop = list_found;
      end
    end
  end

  // ==========================================================================
  // Due window and list wait
  // ==========================================================================

  assign due_now = half_start & window_ready & ~grid_restart;

  // The start is decided in one cycle and made in the next, which keeps the
  // list compare off the packet path, and an end-of-list taken in the
  // deciding cycle is still claimed. The list counts as closed in time when
  // its end-of-list passes the pins within 256 cycles of the FIFO read of
  // the half's first sample. That read comes one cycle before half_start
  // and the skid buffer adds one, so the timeout falls 255 cycles after
  // half_start.
  assign start_decided = waiting & ((|claim_hit) | (wait_count == WAIT_LAST)) & ~grid_restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      starting <= 1'b0;
    end else begin
      starting <= start_decided;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting    <= 1'b0;
      wait_count <= 8'd0;
    end else if (grid_restart) begin
      waiting <= 1'b0;
    end else if (due_now) begin
      waiting    <= 1'b1;
      wait_count <= 8'd0;
    end else if (start_decided) begin
      waiting <= 1'b0;
    end else if (waiting) begin
      wait_count <= wait_count + 8'd1;
    end
  end

  // ==========================================================================
  // Window start claim
  // ==========================================================================

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      stale_distance[i] = slot_window[i] - offer_window;
      claim_hit[i]      = (slot_state[i] == SLOT_CLOSED) & (slot_window[i] == offer_window);
      stale[i]          = (slot_state[i] == SLOT_CLOSED) & (stale_distance[i] > 16'h7fff);
    end
  end

  assign claim_slot = claim_hit[1];

  // ==========================================================================
  // Lists closed before the first half-window flag
  // ==========================================================================

  // Every end-of-list is accepted until the first flag after a reset gives
  // the window numbers. Half-window f - 1 is never whole at that flag, so
  // the first window that can become due is the flag's own f, and every
  // closed list but those for f and f + 1 is freed at once. A list below f
  // would otherwise hold its slot until window f starts.
  assign flag_window = window_ready ? half_number - 16'd2 : half_number - 16'd1;
  assign judging     = half_start & ~next_known & ~grid_restart;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      judge_distance[i] = slot_window[i] - half_number;
      judge_reject[i]   = judging & (slot_state[i] == SLOT_CLOSED)
                        & (judge_distance[i] > 16'd1);
    end
  end

  assign rejected_total = {1'b0, rejected_count} + {3'b000, judge_reject[0]} + {3'b000, judge_reject[1]};

  // ==========================================================================
  // Slot states
  // ==========================================================================

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      state_next[i]  = slot_state[i];
      window_next[i] = slot_window[i];
      count_next[i]  = slot_count[i];

      if (list_release[i] && slot_state[i] == SLOT_ACTIVE) begin
        state_next[i] = SLOT_FREE;
      end

      if (grid_restart) begin
        if (slot_state[i] == SLOT_OPEN || slot_state[i] == SLOT_CLOSED) begin
          state_next[i] = SLOT_FREE;
        end
      end else if (starting) begin
        if (claim_hit[i]) begin
          state_next[i] = SLOT_ACTIVE;
        end else if (stale[i]) begin
          state_next[i] = SLOT_FREE;
        end
      end else if (judging) begin
        if (judge_reject[i]) begin
          state_next[i] = SLOT_FREE;
        end
      end else if (list_slot == 1'(i)) begin
        if (append) begin
          state_next[i] = SLOT_OPEN;
          count_next[i] = list_count + 7'd1;
        end
        if (close) begin
          state_next[i]  = SLOT_CLOSED;
          window_next[i] = end_window;
          count_next[i]  = list_count;
        end
        if (reject) begin
          state_next[i] = SLOT_FREE;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        slot_state[i]  <= SLOT_FREE;
        slot_window[i] <= 16'd0;
        slot_count[i]  <= 7'd0;
      end
    end else begin
      for (int i = 0; i < 2; i++) begin
        slot_state[i]  <= state_next[i];
        slot_window[i] <= window_next[i];
        slot_count[i]  <= count_next[i];
      end
    end
  end

  // ==========================================================================
  // Next window to start
  // ==========================================================================

  // The due window while it waits for its list, the one after it once
  // started. At the first flag after a reset it is f itself, so a list for
  // f - 1 closed after that flag is late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_known  <= 1'b0;
      next_window <= 16'd0;
    end else if (grid_restart) begin
      next_known <= 1'b0;
    end else if (half_start) begin
      next_known  <= 1'b1;
      next_window <= next_known ? flag_window : half_number;
    end else if (starting) begin
      next_window <= offer_window + 16'd1;
    end
  end

  // ==========================================================================
  // Irregular list counts
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rejected_count  <= 3'd0;
      duplicate_count <= 3'd0;
      dropped_count   <= 6'd0;
    end else if (starting && !grid_restart) begin
      rejected_count  <= 3'd0;
      duplicate_count <= 3'd0;
      dropped_count   <= 6'd0;
    end else if (judging) begin
      rejected_count <= (rejected_total > 4'd7) ? 3'd7 : rejected_total[2:0];
    end else begin
      if (reject && (late || early) && rejected_count != 3'd7) begin
        rejected_count <= rejected_count + 3'd1;
      end
      if (reject && !late && !early && duplicate_count != 3'd7) begin
        duplicate_count <= duplicate_count + 3'd1;
      end
      if (drop && dropped_count != 6'd63) begin
        dropped_count <= dropped_count + 6'd1;
      end
    end
  end

  // ==========================================================================
  // Discard period
  // ==========================================================================

  // Either reset opens a discard period, and only a grid-restart packet ends
  // it, so the tail of a list cut by a reset is never taken for a new list.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarding <= 1'b1;
    end else if (grid_restart) begin
      discarding <= 1'b1;
    end else if (take && packet_type == PACKET_RESTART) begin
      discarding <= 1'b0;
    end
  end

  // ==========================================================================
  // Configuration
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_q <= CONFIG_RESET;
    end else if (take && !discard && packet_type == PACKET_CONFIG) begin
      config_q <= packet_data[38:0];
    end
  end

  // ==========================================================================
  // Window due and offer
  // ==========================================================================

  // The window number and banks are taken when the window becomes due, and
  // the list, counts and configuration when it starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_due        <= 1'b0;
      offer_valid       <= 1'b0;
      offer_window      <= 16'd0;
      offer_bank_first  <= 2'd0;
      offer_bank_second <= 2'd0;
      offer_list        <= 1'b0;
      offer_slot        <= 1'b0;
      offer_bursts      <= 7'd0;
      offer_rejected    <= 3'd0;
      offer_duplicate   <= 3'd0;
      offer_dropped     <= 6'd0;
      offer_config      <= CONFIG_RESET;
    end else begin
      window_due  <= due_now;
      offer_valid <= starting & ~grid_restart;
      if (due_now) begin
        offer_window      <= half_number - 16'd2;
        offer_bank_first  <= window_bank_first;
        offer_bank_second <= window_bank_second;
      end
      if (starting && !grid_restart) begin
        offer_list      <= |claim_hit;
        offer_slot      <= claim_slot;
        offer_bursts    <= slot_count[claim_slot];
        offer_rejected  <= rejected_count;
        offer_duplicate <= duplicate_count;
        offer_dropped   <= dropped_count;
        offer_config    <= config_q;
      end
    end
  end

endmodule
