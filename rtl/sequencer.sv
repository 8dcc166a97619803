// ============================================================================
// sequencer.sv : window, stage, group and sweep control
// ============================================================================

module sequencer
  import alytus_pkg::*;
#(
  parameter int LANES = 12
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           grid_restart,

  // window due, offer and list release
  input  logic           window_due,
  input  logic           offer_valid,
  input  logic [15:0]    offer_window,
  input  logic [1:0]     offer_bank_first,
  input  logic [1:0]     offer_bank_second,
  input  logic           offer_list,
  input  logic           offer_slot,
  input  logic [6:0]     offer_bursts,
  input  logic [2:0]     offer_rejected,
  input  logic [2:0]     offer_duplicate,
  input  logic [5:0]     offer_dropped,
  input  config_t        offer_config,
  output logic [1:0]     list_release,

  // descriptor bank
  output logic           read_valid,
  output logic [7:0]     read_address,
  input  logic [61:0]    read_data,

  // datapath and symbol path
  output sweep_t         sweep,
  output sweep_t         sweep_next,
  output logic           sweep_start,
  output sweep_step_t    step,
  output lane_load_t     lane_load,
  output logic           window_start,
  output logic           window_record_valid,
  output window_record_t window_record,
  input  logic           datapath_busy,
  input  logic           symbol_busy
);

  // Loads of the first sweep take LANES reads and four cycles of latency,
  // and the lanes then need 70 cycles to expand their codes.
  localparam logic [6:0]  PRELOAD_CYCLES = 7'(LANES + 75);
  localparam logic [5:0]  PREFETCH_LAST  = 6'd39;
  localparam logic [10:0] SWEEP_MAX      = 11'd2047;
  localparam logic [15:0] WINDOW_MAX     = 16'hffff;
  localparam int          L2             = 2 * LANES;
  localparam int          L3             = 3 * LANES;

  typedef enum logic [1:0] {
    IDLE,
    PRELOAD,
    SWEEP,
    CLOSE
  } state_t;

  state_t      state;

  // pending window
  logic        pending_valid;
  logic [2:0]  offer_groups;
  logic        offer_carry;

  // current window
  logic [15:0] window_number;
  logic [1:0]  bank_first;
  logic [1:0]  bank_second;
  logic        has_list;
  logic        list_slot;
  logic [6:0]  bursts;
  logic [2:0]  groups;
  logic [2:0]  rejected_lists;
  logic [2:0]  duplicate_lists;
  logic [5:0]  dropped_descriptors;
  config_t     window_config;
  logic [1:0]  last_stage;
  logic        carry;
  logic        half;
  logic        aborting;
  logic        complete;
  logic        aborted;

  // sweep position
  logic [1:0]  stage;
  logic        despread;
  logic [1:0]  group;
  logic        next_exists;
  logic [1:0]  next_stage;
  logic        next_despread;
  logic [1:0]  next_group;
  logic [1:0]  launch_stage;
  logic        launch_despread;
  logic [1:0]  launch_group;
  logic        launch_partial;

  // timing
  logic [6:0]  preload_count;
  logic        prefetching;
  logic [5:0]  prefetch_count;
  logic        last_delay1;
  logic        last_delay2;
  logic        draining;
  logic        busy;
  logic        busy_q;
  logic        done;
  logic        stop;
  logic        launch;
  logic        finish;
  logic        cut;
  logic        sweep_cut;
  logic        start_now;
  state_t      state_next;

  // counters
  logic [10:0] sweep_count;
  logic [10:0] longest_sweep;
  logic [10:0] longest_with_current;
  logic [15:0] window_count;

  // carry
  logic        last_carry_ok;
  logic [15:0] last_window;

  // loads
  logic        load_start;
  logic [1:0]  load_group;

  // ==========================================================================
  // Pending window
  // ==========================================================================

  always_comb begin
    if (!offer_list || offer_bursts == 7'd0) begin
      offer_groups = 3'd0;
    end else if (offer_bursts > 7'(L3)) begin
      offer_groups = 3'd4;
    end else if (offer_bursts > 7'(L2)) begin
      offer_groups = 3'd3;
    end else if (offer_bursts > 7'(LANES)) begin
      offer_groups = 3'd2;
    end else begin
      offer_groups = 3'd1;
    end
  end

  assign start_now = (state == IDLE) & pending_valid & ~grid_restart;

  // the offer registers hold their values until the next window is due
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (grid_restart) begin
      pending_valid <= 1'b0;
    end else if (offer_valid) begin
      pending_valid <= 1'b1;
    end else if (start_now) begin
      pending_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Sweep order
  // ==========================================================================

  assign last_stage = window_config.stages;

  always_comb begin
    next_exists   = 1'b1;
    next_stage    = stage;
    next_despread = despread;
    next_group    = group + 2'd1;
    if ({1'b0, group} == groups - 3'd1) begin
      next_group = 2'd0;
      if (!despread) begin
        next_despread = 1'b1;
      end else if (stage != last_stage) begin
        next_stage    = stage + 2'd1;
        next_despread = 1'b0;
      end else begin
        next_exists = 1'b0;
      end
    end
  end

  assign launch_stage    = (state == PRELOAD) ? stage : next_stage;
  assign launch_despread = (state == PRELOAD) ? despread : next_despread;
  assign launch_group    = (state == PRELOAD) ? group : next_group;

  // stage 0 and the first respread of stage 1 use the carried first half only
  assign launch_partial = (launch_stage == 2'd0) | ((launch_stage == 2'd1) & ~launch_despread & (launch_group == 2'd0));

  // ==========================================================================
  // Control
  // ==========================================================================

  assign busy = datapath_busy | symbol_busy;
  assign done = draining & ~busy_q;
  assign stop = aborting | window_due | grid_restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= busy;
    end
  end

  // An abort cuts the sweep in progress after its current step. The lanes
  // clear their partial symbols at the next sweep_start, so the cut sweep
  // only has to drain like a finished one.
  assign cut = (state == SWEEP) & stop & (prefetching | (step.valid & ~step.last));

  always_comb begin
    launch     = 1'b0;
    finish     = 1'b0;
    state_next = state;
    case (state)
      IDLE: begin
        if (start_now) begin
          state_next = PRELOAD;
        end
      end
      PRELOAD: begin
        if (stop || groups == 3'd0) begin
          finish = 1'b1;
        end else if (preload_count == PRELOAD_CYCLES) begin
          launch = 1'b1;
        end
      end
      SWEEP: begin
        if (done) begin
          if (stop || !next_exists) begin
            finish = 1'b1;
          end else begin
            launch = 1'b1;
          end
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
    if (launch) begin
      state_next = SWEEP;
    end
    if (finish) begin
      state_next = CLOSE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= IDLE;
      aborting <= 1'b0;
    end else begin
      state <= state_next;
      if (start_now) begin
        aborting <= 1'b0;
      end else if ((state == PRELOAD || state == SWEEP) && (window_due || grid_restart)) begin
        aborting <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Window registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_number       <= 16'd0;
      bank_first          <= 2'd0;
      bank_second         <= 2'd0;
      has_list            <= 1'b0;
      list_slot           <= 1'b0;
      bursts              <= 7'd0;
      groups              <= 3'd0;
      rejected_lists      <= 3'd0;
      duplicate_lists     <= 3'd0;
      dropped_descriptors <= 6'd0;
      window_config       <= CONFIG_RESET;
      carry               <= 1'b0;
      half                <= 1'b1;
    end else if (start_now) begin
      window_number       <= offer_window;
      bank_first          <= offer_bank_first;
      bank_second         <= offer_bank_second;
      has_list            <= offer_list;
      list_slot           <= offer_slot;
      bursts              <= (offer_groups == 3'd0) ? 7'd0 : offer_bursts;
      groups              <= offer_groups;
      rejected_lists      <= offer_rejected;
      duplicate_lists     <= offer_duplicate;
      dropped_descriptors <= offer_dropped;
      window_config       <= offer_config;
      carry               <= offer_carry;
      half                <= ~half;
    end
  end

  assign offer_carry = last_carry_ok & (last_window == offer_window - 16'd1);

  // ==========================================================================
  // Sweep attributes and steps
  // ==========================================================================

  // The accumulation network loads its own copy of the replica fields from
  // sweep_next at the same edge as sweep.
  always_comb begin
    sweep_next = sweep;
    if (launch && !start_now) begin
      sweep_next.despread           = launch_despread;
      sweep_next.stage              = launch_stage;
      sweep_next.group              = launch_group;
      sweep_next.sample_bank_first  = bank_first;
      sweep_next.sample_bank_second = bank_second;
      sweep_next.replica_set_first  = window_number[0];
      sweep_next.replica_use_first  = launch_partial ? carry : 1'b1;
      sweep_next.replica_use_second = ~launch_partial;
      sweep_next.symbol_shift       = window_config.symbol_shift;
      sweep_next.symbol_half        = half;
      case (launch_stage)
        2'd0:    sweep_next.factor = window_config.factor0;
        2'd1:    sweep_next.factor = window_config.factor1;
        2'd2:    sweep_next.factor = window_config.factor2;
        default: sweep_next.factor = window_config.factor3;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage       <= 2'd0;
      despread    <= 1'b1;
      group       <= 2'd0;
      sweep       <= '0;
      sweep_start <= 1'b0;
    end else begin
      sweep_start <= launch;
      sweep       <= sweep_next;
      if (start_now) begin
        stage    <= 2'd0;
        despread <= 1'b1;
        group    <= 2'd0;
      end else if (launch) begin
        stage    <= launch_stage;
        despread <= launch_despread;
        group    <= launch_group;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step           <= '0;
      prefetching    <= 1'b0;
      prefetch_count <= 6'd0;
    end else if (cut) begin
      step        <= '0;
      prefetching <= 1'b0;
    end else if (launch && launch_despread) begin
      step.valid   <= 1'b1;
      step.first   <= 1'b1;
      step.last    <= 1'b0;
      step.address <= 10'd0;
    end else if (launch) begin
      step.valid     <= 1'b0;
      prefetching    <= 1'b1;
      prefetch_count <= PREFETCH_LAST;
    end else if (prefetching) begin
      prefetch_count <= prefetch_count - 6'd1;
      if (prefetch_count == 6'd0) begin
        prefetching  <= 1'b0;
        step.valid   <= 1'b1;
        step.first   <= 1'b1;
        step.last    <= 1'b0;
        step.address <= 10'd0;
      end
    end else if (step.valid && !step.last) begin
      step.first   <= 1'b0;
      step.last    <= (step.address == 10'd1022);
      step.address <= step.address + 10'd1;
    end else begin
      step.valid <= 1'b0;
      step.first <= 1'b0;
      step.last  <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_cut <= 1'b0;
    end else if (launch) begin
      sweep_cut <= 1'b0;
    end else if (cut) begin
      sweep_cut <= 1'b1;
    end
  end

  // busy is read only from the third cycle after the last step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_delay1 <= 1'b0;
      last_delay2 <= 1'b0;
      draining    <= 1'b0;
    end else begin
      last_delay1 <= (step.valid & step.last) | cut;
      last_delay2 <= last_delay1;
      draining    <= (draining & ~done) | last_delay2;
    end
  end

  // ==========================================================================
  // Lane loads
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preload_count <= 7'd0;
    end else if (start_now) begin
      preload_count <= 7'd0;
    end else if (state == PRELOAD && preload_count != PRELOAD_CYCLES) begin
      preload_count <= preload_count + 7'd1;
    end
  end

  // the next sweep's group is loaded right after this sweep's shadows move
  assign load_start = (window_start & (groups != 3'd0)) | (sweep_start & next_exists & ~aborting);
  assign load_group = window_start ? 2'd0 : next_group;

  lane_loader #(
    .LANES (LANES)
  ) u_loader (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (load_start),
    .group        (load_group),
    .slot         (list_slot),
    .bursts       (bursts),
    .read_valid   (read_valid),
    .read_address (read_address),
    .read_data    (read_data),
    .lane_load    (lane_load)
  );

  // ==========================================================================
  // Throughput counters
  // ==========================================================================

  // only sweeps that ran to their end count toward the longest
  assign longest_with_current = (done && !sweep_cut && sweep_count > longest_sweep) ? sweep_count : longest_sweep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count   <= 11'd0;
      longest_sweep <= 11'd0;
      window_count  <= 16'd0;
    end else begin
      if (launch) begin
        sweep_count <= 11'd1;
      end else if (state == SWEEP && sweep_count != SWEEP_MAX) begin
        sweep_count <= sweep_count + 11'd1;
      end

      if (start_now) begin
        longest_sweep <= 11'd0;
      end else begin
        longest_sweep <= longest_with_current;
      end

      // the window count stops at the cycle in which the abort is seen
      if (start_now) begin
        window_count <= 16'd1;
      end else if ((state_next == PRELOAD || state_next == SWEEP) && !stop && window_count != WINDOW_MAX) begin
        window_count <= window_count + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Window start, record and release
  // ==========================================================================

  // A window whose last sweep completes in the cycle its successor becomes
  // due has all its symbols written, so it is reported as finished.
  assign complete = (state == SWEEP) & done & ~next_exists & ~aborting;
  assign aborted  = stop & ~complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_start        <= 1'b0;
      window_record_valid <= 1'b0;
      window_record       <= '0;
      list_release        <= 2'b00;
      last_carry_ok       <= 1'b0;
      last_window         <= 16'd0;
    end else begin
      window_start        <= start_now;
      window_record_valid <= finish;
      list_release        <= 2'b00;

      if (finish) begin
        window_record.window              <= window_number;
        window_record.half                <= half;
        window_record.final_bank          <= window_config.stages[0];
        window_record.stages              <= window_config.stages;
        window_record.bursts              <= bursts;
        window_record.aborted             <= aborted;
        window_record.no_list             <= ~has_list;
        window_record.carry_used          <= carry & (bursts != 7'd0);
        window_record.rejected_lists      <= rejected_lists;
        window_record.duplicate_lists     <= duplicate_lists;
        window_record.dropped_descriptors <= dropped_descriptors;
        window_record.window_cycles       <= window_count;
        window_record.sweep_cycles        <= longest_with_current;
        if (has_list) begin
          list_release[list_slot] <= 1'b1;
        end
      end

      // a pending window dropped by a grid restart gives its list back
      if (grid_restart && (pending_valid || offer_valid) && offer_list) begin
        list_release[offer_slot] <= 1'b1;
      end

      if (grid_restart) begin
        last_carry_ok <= 1'b0;
      end else if (finish) begin
        last_carry_ok <= ~aborted & (window_config.stages != 2'd0) & (groups != 3'd0);
        last_window   <= window_number;
      end
    end
  end

endmodule
