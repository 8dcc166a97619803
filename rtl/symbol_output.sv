// ============================================================================
// symbol_output.sv : window framing and soft-symbol port
// ============================================================================

module symbol_output
  import alytus_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  // sequencer
  input  logic           window_start,
  input  logic           window_record_valid,
  input  window_record_t window_record,

  // symbol banks
  output logic [1:0]     read_valid,
  output logic [8:0]     read_address,
  input  logic [1:0]     read_accept,
  input  logic [63:0]    bank_data [2],

  // soft-symbol port
  output logic           sym_valid,
  input  logic           sym_ready,
  output logic [31:0]    sym_data
);

  // ==========================================================================
  // Sequencer inputs
  // ==========================================================================

  logic           record_arrived;
  window_record_t record_in;
  logic           start_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_arrived <= 1'b0;
      record_in      <= '0;
      start_seen     <= 1'b0;
    end else begin
      record_arrived <= window_record_valid;
      record_in      <= window_record;
      start_seen     <= window_start;
    end
  end

  // ==========================================================================
  // Record queue
  // ==========================================================================

  logic           oldest_valid;
  window_record_t oldest;
  logic [1:0]     oldest_starts;
  logic           newer_valid;
  window_record_t newer;
  logic [1:0]     newer_starts;
  logic [1:0]     oldest_starts_counted;
  logic [1:0]     newer_starts_counted;
  logic           next_oldest_valid;
  window_record_t next_oldest;
  logic [1:0]     next_oldest_starts;
  logic           next_newer_valid;
  window_record_t next_newer;
  logic [1:0]     next_newer_starts;
  logic           drop;
  logic           retire;
  logic           shift;

  // Window starts seen since the record arrived, saturating at two
  assign oldest_starts_counted = oldest_starts + {1'b0, start_seen && (oldest_starts != 2'd2)};
  assign newer_starts_counted  = newer_starts + {1'b0, start_seen && (newer_starts != 2'd2)};

  assign shift = retire || drop;

  always_comb begin
    next_oldest_valid  = oldest_valid;
    next_oldest        = oldest;
    next_oldest_starts = oldest_starts_counted;
    next_newer_valid   = newer_valid;
    next_newer         = newer;
    next_newer_starts  = newer_starts_counted;
    if (shift) begin
      next_oldest_valid  = newer_valid;
      next_oldest        = newer;
      next_oldest_starts = newer_starts_counted;
      next_newer_valid   = 1'b0;
    end
    if (record_arrived) begin
      if (!next_oldest_valid) begin
        next_oldest_valid  = 1'b1;
        next_oldest        = record_in;
        next_oldest_starts = 2'd0;
      end else begin
        next_newer_valid   = 1'b1;
        next_newer         = record_in;
        next_newer_starts  = 2'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest_valid  <= 1'b0;
      oldest        <= '0;
      oldest_starts <= '0;
      newer_valid   <= 1'b0;
      newer         <= '0;
      newer_starts  <= '0;
    end else begin
      oldest_valid  <= next_oldest_valid;
      oldest        <= next_oldest;
      oldest_starts <= next_oldest_starts;
      newer_valid   <= next_newer_valid;
      newer         <= next_newer;
      newer_starts  <= next_newer_starts;
    end
  end

  // ==========================================================================
  // Framing of the oldest record
  // ==========================================================================

  logic           oldest_expired;
  logic           bursts_done;
  logic [5:0]     next_burst;
  logic [6:0]     bursts_left;
  logic           timing_due;
  logic           window_lost_pending;
  logic           reader_busy;
  logic [4:0]     fifo_count;
  logic           start_burst;
  logic           push_status;
  logic           push_timing;
  logic [6:0]     bursts_lost;

  assign oldest_expired = oldest_starts == 2'd2;
  assign bursts_done    = oldest.aborted || oldest_expired || (bursts_left == 7'd0);

  // A third record while the oldest is unfinished drops the oldest's words
  // not yet queued. The FIFO keeps what it holds, a burst whose header is
  // queued is read to its end, and a timing word due in this cycle leaves.
  assign drop = record_arrived && oldest_valid && newer_valid && !timing_due;

  assign start_burst = oldest_valid && !timing_due && !drop && !bursts_done && !reader_busy && (fifo_count <= 5'd7);
  assign push_status = oldest_valid && !timing_due && !drop && bursts_done && !reader_busy && (fifo_count <= 5'd14);
  assign push_timing = timing_due;
  assign retire      = timing_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_burst <= '0;
      timing_due <= 1'b0;
    end else if (shift) begin
      next_burst <= '0;
      timing_due <= 1'b0;
    end else begin
      if (start_burst) begin
        next_burst <= next_burst + 6'd1;
      end
      if (push_status) begin
        timing_due <= 1'b1;
      end
    end
  end

  // Bursts still to read, loaded whenever a record becomes the oldest
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bursts_left <= '0;
    end else if (shift || !oldest_valid) begin
      bursts_left <= next_oldest.bursts;
    end else if (start_burst) begin
      bursts_left <= bursts_left - 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_lost_pending <= 1'b0;
    end else if (drop) begin
      window_lost_pending <= 1'b1;
    end else if (push_status) begin
      window_lost_pending <= 1'b0;
    end
  end

  // Bursts left unread when the half was given to a later window
  assign bursts_lost = bursts_left & {7{oldest_expired && !oldest.aborted}};

  // ==========================================================================
  // Burst reader
  // ==========================================================================

  logic       reader_active;
  logic       reader_bank;
  logic       reader_half;
  logic [5:0] reader_burst;
  logic [1:0] reader_word;
  logic       read_request;
  logic       read_accepted;
  logic       read_pending;
  logic       lower_due;
  logic       upper_due;

  // One read every other cycle, so that each word's two halves leave in turn
  assign read_request  = reader_active && !read_pending;
  assign read_valid[0] = read_request && !reader_bank;
  assign read_valid[1] = read_request && reader_bank;
  assign read_address  = {reader_half, reader_burst, reader_word};
  assign read_accepted = read_request && read_accept[reader_bank];
  assign reader_busy   = reader_active || read_pending || lower_due || upper_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_active <= 1'b0;
      reader_bank   <= 1'b0;
      reader_half   <= 1'b0;
      reader_burst  <= '0;
      reader_word   <= '0;
    end else if (start_burst) begin
      reader_active <= 1'b1;
      reader_bank   <= oldest.final_bank;
      reader_half   <= oldest.half;
      reader_burst  <= next_burst;
      reader_word   <= '0;
    end else if (read_accepted) begin
      reader_active <= reader_word != 2'd3;
      reader_word   <= reader_word + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      lower_due    <= 1'b0;
      upper_due    <= 1'b0;
    end else begin
      read_pending <= read_accepted;
      lower_due    <= read_pending;
      upper_due    <= lower_due;
    end
  end

  logic [63:0] read_word;
  logic [31:0] lower_word;
  logic [31:0] upper_hold;

  assign read_word  = reader_bank ? bank_data[1] : bank_data[0];
  assign lower_word = read_word[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_hold <= '0;
    end else begin
      upper_hold <= read_word[63:32];
    end
  end

  // ==========================================================================
  // Output words
  // ==========================================================================

  logic [31:0] header_word;
  logic [31:0] status_word;
  logic [31:0] timing_word;
  logic        push;
  logic [31:0] push_data;
  logic        pop;
  logic [31:0] fifo_head;

  assign header_word = {WORD_HEADER, next_burst, oldest.stages, 6'd0, oldest.window};
  assign status_word = {WORD_STATUS, oldest.aborted, oldest.no_list, oldest.carry_used, oldest.rejected_lists, oldest.duplicate_lists, oldest.dropped_descriptors, bursts_lost, oldest.bursts, window_lost_pending};
  assign timing_word = {WORD_TIMING, 3'd0, oldest.window_cycles, oldest.sweep_cycles};

  assign push = start_burst || push_status || push_timing || lower_due || upper_due;

  always_comb begin
    if (start_burst) begin
      push_data = header_word;
    end else if (push_status) begin
      push_data = status_word;
    end else if (push_timing) begin
      push_data = timing_word;
    end else if (lower_due) begin
      push_data = lower_word;
    end else begin
      push_data = upper_hold;
    end
  end

  output_fifo #(
    .WIDTH (32),
    .DEPTH (16)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push),
    .push_data (push_data),
    .pop       (pop),
    .head      (fifo_head),
    .count     (fifo_count)
  );

  // ==========================================================================
  // Soft-symbol port
  // ==========================================================================

  assign pop = (fifo_count != 5'd0) && (!sym_valid || sym_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_data  <= '0;
    end else begin
      if (pop) begin
        sym_data <= fifo_head;
      end
      sym_valid <= (fifo_count != 5'd0) || (sym_valid && !sym_ready);
    end
  end

endmodule
