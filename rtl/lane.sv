// ============================================================================
// lane.sv : despread and respread of one burst
// ============================================================================

module lane
  import alytus_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic             clock_enable,
  output logic             busy,

  // sequencer
  /* verilator lint_off UNUSEDSIGNAL */
  input  sweep_t           sweep,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             sweep_start,
  input  lane_load_t       lane_load,

  // broadcast, the tag one cycle ahead of its residuals
  input  logic             tag_valid,
  input  logic [9:0]       tag_address,
  input  residual_t [3:0]  residuals,

  // replica samples in one's complement, each with its negate flag
  output logic [3:0][10:0] replica_i,
  output logic [3:0][10:0] replica_q,
  output logic [3:0]       replica_negate_i,
  output logic [3:0]       replica_negate_q,

  // symbol processor
  output logic             result_request,
  output lane_result_t     result_head,
  input  logic             result_grant,

  // prior symbols
  output logic             feed_request_valid,
  output feed_request_t    feed_request,
  input  logic             feed_grant,
  input  logic             feed_valid,
  input  feed_data_t       feed_data
);

  // ==========================================================================
  // Shadow descriptor
  // ==========================================================================

  logic               load_hit;
  logic signed [11:0] load_offset;
  logic               shadow_active;
  logic [5:0]         shadow_burst;
  logic [9:0]         shadow_base;
  logic [1:0]         shadow_last;
  estimate_t [3:0]    shadow_estimate;
  logic [10:0]        shadow_seed;
  logic [6:0]         shadow_ones;
  logic signed [6:0]  shadow_difference;
  logic               counting;

  assign load_hit    = lane_load.valid & (lane_load.lane == 4'(INDEX));
  assign load_offset = $signed({1'b0, lane_load.offset}) - 12'sd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_active <= 1'b0;
    end else if (load_hit) begin
      shadow_active <= lane_load.active;
    end
  end

  // Base word and last early sample follow from o - 1: sample i of word t
  // lies in block w - 1 when i <= last, else in block w, with w = t - base
  always_ff @(posedge clk) begin
    if (load_hit) begin
      shadow_burst    <= lane_load.burst;
      shadow_base     <= load_offset[11:2];
      shadow_last     <= load_offset[1:0];
      shadow_estimate <= lane_load.estimate;
      shadow_seed     <= (lane_load.seed == 11'd0) ? 11'd1 : lane_load.seed;
    end
  end

  code_generator u_code_generator (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (load_hit),
    .seed       (lane_load.seed),
    .counting   (counting),
    .ones       (shadow_ones),
    .difference (shadow_difference)
  );

  // ==========================================================================
  // Active descriptor
  // ==========================================================================

  logic              active;
  logic [5:0]        active_burst;
  logic [9:0]        active_base;
  logic [1:0]        active_last;
  estimate_t [3:0]   active_estimate;
  logic [10:0]       active_seed;
  logic [6:0]        active_ones;
  logic signed [6:0] active_difference;
  logic              despread;
  logic              need_prior;
  logic              need_prior_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (sweep_start) begin
      active <= shadow_active;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      active_burst      <= shadow_burst;
      active_base       <= shadow_base;
      active_last       <= shadow_last;
      active_estimate   <= shadow_estimate;
      active_seed       <= shadow_seed;
      active_ones       <= shadow_ones;
      active_difference <= shadow_difference;
    end
  end

  assign despread         = sweep.despread;
  assign need_prior       = active & ~(despread & (sweep.stage == 2'd0));
  assign need_prior_start = shadow_active & ~(despread & (sweep.stage == 2'd0));

  // ==========================================================================
  // Tag stage: burst position, code and group of each sample
  // ==========================================================================

  logic               tag_active;
  logic signed [11:0] word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [11:0] word_before;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               before_in_burst;
  logic               after_in_burst;
  logic               end_word;
  logic               first_word;
  logic               started;
  logic [3:0]         in_before;
  logic [3:0]         sample_valid;
  logic [3:0]         code_i;
  logic [3:0]         code_q;

  assign tag_active      = tag_valid & active;
  assign word            = $signed({2'b00, tag_address}) - $signed({{2{active_base[9]}}, active_base});
  assign word_before     = word - 12'sd1;
  assign before_in_burst = tag_active & (word >= 12'sd1) & (word <= 12'sd512);
  assign after_in_burst  = tag_active & (word >= 12'sd0) & (word <= 12'sd511);
  assign end_word        = before_in_burst & (word[3:0] == 4'd0);
  assign first_word      = (before_in_burst | after_in_burst) & ~started;

  // The chips of block b are code bits 4(b mod 16) to 4(b mod 16) + 3, the
  // low four bits of the code register after 4(b mod 16) steps. The register
  // steps four bits a word and reloads the seed before every 16th block, so
  // the words of a sweep must arrive in address order from word 0.
  logic [10:0] chip_state;
  logic [10:0] chip_state_advanced;
  logic [10:0] seed_advanced;
  logic [3:0]  chip_previous;

  assign chip_state_advanced = {chip_state[3] ^ chip_state[5], chip_state[2] ^ chip_state[4],
                                chip_state[1] ^ chip_state[3], chip_state[0] ^ chip_state[2],
                                chip_state[10:4]};
  assign seed_advanced       = {shadow_seed[3] ^ shadow_seed[5], shadow_seed[2] ^ shadow_seed[4],
                                shadow_seed[1] ^ shadow_seed[3], shadow_seed[0] ^ shadow_seed[2],
                                shadow_seed[10:4]};

  // With o = 0 the first word already holds block 0 in its early samples
  always_ff @(posedge clk) begin
    if (sweep_start) begin
      chip_state    <= (shadow_base == 10'h3ff) ? seed_advanced : shadow_seed;
      chip_previous <= shadow_seed[3:0];
    end else if (tag_active) begin
      chip_state    <= (word[3:0] == 4'd15) ? active_seed : chip_state_advanced;
      chip_previous <= chip_state[3:0];
    end
  end

  for (genvar i = 0; i < 4; i++) begin : gen_tag
    /* verilator lint_off UNUSEDSIGNAL */
    logic [1:0] position;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [3:0] nibble;

    /* verilator lint_off UNSIGNED */
    assign in_before[i]    = 2'(i) <= active_last;
    /* verilator lint_on UNSIGNED */
    assign position        = 2'(i) - active_last - 2'd1;
    assign nibble          = in_before[i] ? chip_previous : chip_state[3:0];
    assign code_i[i]       = position[1] ? nibble[2] : nibble[0];
    assign code_q[i]       = position[1] ? nibble[3] : nibble[1];
    assign sample_valid[i] = in_before[i] ? before_in_burst : after_in_burst;
  end

  logic       stage_valid;
  logic       stage_end;
  logic       stage_first;
  logic [4:0] stage_symbol;
  logic [3:0] stage_sample;
  logic [3:0] stage_code_i;
  logic [3:0] stage_code_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_end   <= 1'b0;
      stage_first <= 1'b0;
      started     <= 1'b0;
    end else begin
      stage_valid <= tag_active;
      stage_end   <= end_word;
      stage_first <= first_word;
      if (sweep_start) begin
        started <= 1'b0;
      end else if (first_word) begin
        started <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_symbol <= word_before[8:4];
    stage_sample <= sample_valid;
    stage_code_i <= code_i;
    stage_code_q <= code_q;
  end

  // ==========================================================================
  // Prior symbol requests
  // ==========================================================================

  logic [5:0] request_symbol;
  logic [5:0] request_limit;
  logic [5:0] request_symbol_next;
  logic [5:0] request_limit_next;
  logic       request_step;
  logic       z_valid;

  // One more symbol is asked for when the burst starts and after each
  // symbol ends, so symbol m + 2 is asked for when symbol m starts
  assign request_step = stage_first | (despread ? z_valid : (stage_valid & stage_end));

  always_comb begin
    request_symbol_next = request_symbol;
    request_limit_next  = request_limit;
    if (sweep_start) begin
      request_symbol_next = 6'd0;
      request_limit_next  = 6'd2;
    end else begin
      if (feed_grant & feed_request_valid) begin
        request_symbol_next = request_symbol + 6'd1;
      end
      if (request_step & (request_limit != 6'd32)) begin
        request_limit_next = request_limit + 6'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_symbol     <= 6'd0;
      request_limit      <= 6'd0;
      feed_request_valid <= 1'b0;
    end else begin
      request_symbol     <= request_symbol_next;
      request_limit      <= request_limit_next;
      feed_request_valid <= (sweep_start ? need_prior_start : need_prior)
                          & (request_symbol_next < request_limit_next);
    end
  end

  assign feed_request.burst  = active_burst;
  assign feed_request.symbol = request_symbol[4:0];

  // ==========================================================================
  // Prior symbol queue
  // ==========================================================================

  // After an aborted sweep, data still owed for its granted requests is
  // dropped so that it never enters the next sweep's queue
  logic [1:0] feed_outstanding;
  logic [1:0] feed_outstanding_next;
  logic [1:0] feed_stale;
  logic       feed_accept;

  assign feed_outstanding_next = feed_outstanding + 2'(feed_grant & feed_request_valid) - 2'(feed_valid);
  assign feed_accept           = feed_valid & (feed_stale == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_outstanding <= 2'd0;
      feed_stale       <= 2'd0;
    end else begin
      feed_outstanding <= feed_outstanding_next;
      if (sweep_start) begin
        feed_stale <= feed_outstanding_next;
      end else if (feed_valid & (feed_stale != 2'd0)) begin
        feed_stale <= feed_stale - 2'd1;
      end
    end
  end

  feed_data_t [2:0] prior_entry;
  logic [1:0]       prior_count;
  logic             prior_available;
  logic             prior_pop;
  feed_data_t       prior_head;

  assign prior_available = prior_count != 2'd0;
  assign prior_head      = prior_entry[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prior_count <= 2'd0;
    end else if (sweep_start) begin
      prior_count <= 2'd0;
    end else begin
      prior_count <= prior_count + 2'(feed_accept) - 2'(prior_pop);
    end
  end

  for (genvar k = 0; k < 3; k++) begin : gen_prior
    feed_data_t shifted;

    if (k < 2) begin : gen_shift
      assign shifted = prior_entry[k + 1];
    end else begin : gen_last
      assign shifted = feed_data;
    end

    always_ff @(posedge clk) begin
      if (prior_pop & feed_accept & (prior_count == 2'(k + 1))) begin
        prior_entry[k] <= feed_data;
      end else if (prior_pop) begin
        prior_entry[k] <= shifted;
      end else if (feed_accept & (prior_count == 2'(k))) begin
        prior_entry[k] <= feed_data;
      end
    end
  end

  // ==========================================================================
  // Despread: sums of the rotated residuals
  // ==========================================================================

  // r * conj(c) = (1 - j) * r * u with u in {1, j, -1, -j}, so each sample is
  // only swapped and inverted here and (1 - j) is applied once per symbol.
  // The ones that the inversions leave out are the same for every symbol of
  // a burst and are added back with the code bit counts.
  logic signed [11:0] term_i [4];
  logic signed [11:0] term_q [4];

  for (genvar i = 0; i < 4; i++) begin : gen_rotate
    logic               swap;
    logic signed [11:0] take_i;
    logic signed [11:0] take_q;

    assign swap      = stage_code_i[i] ^ stage_code_q[i];
    assign take_i    = (swap ? residuals[i].q : residuals[i].i) ^ {12{stage_code_q[i]}};
    assign take_q    = (swap ? residuals[i].i : residuals[i].q) ^ {12{stage_code_i[i]}};
    assign term_i[i] = stage_sample[i] ? take_i : 12'sd0;
    assign term_q[i] = stage_sample[i] ? take_q : 12'sd0;
  end

  // Samples 0 to last close the block of the previous word and the others
  // open a new one, so a symbol ending in this word takes the first group
  logic signed [13:0] add_i;
  logic signed [13:0] add_q;
  logic signed [13:0] carry_i;
  logic signed [13:0] carry_q;

  group_sums u_group_sums_i (
    .terms    ({term_i[3], term_i[2], term_i[1], term_i[0]}),
    .last     (active_last),
    .split    (stage_end),
    .add      (add_i),
    .carry    (carry_i)
  );

  group_sums u_group_sums_q (
    .terms    ({term_q[3], term_q[2], term_q[1], term_q[0]}),
    .last     (active_last),
    .split    (stage_end),
    .add      (add_q),
    .carry    (carry_q)
  );

  logic               sums_valid;
  logic               sums_end;
  logic [4:0]         sums_symbol;
  logic signed [13:0] sum_add_i;
  logic signed [13:0] sum_add_q;
  logic signed [13:0] sum_carry_i;
  logic signed [13:0] sum_carry_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= stage_valid & despread;
    end
  end

  always_ff @(posedge clk) begin
    sums_end    <= stage_end;
    sums_symbol <= stage_symbol;
    sum_add_i   <= add_i;
    sum_add_q   <= add_q;
    sum_carry_i <= carry_i;
    sum_carry_q <= carry_q;
  end

  // ==========================================================================
  // Despread: symbol accumulation
  // ==========================================================================

  logic signed [18:0] accumulator_i;
  logic signed [18:0] accumulator_q;
  logic signed [18:0] total_i;
  logic signed [18:0] total_q;
  logic signed [18:0] z_i;
  logic signed [18:0] z_q;
  logic [4:0]         z_symbol;

  assign total_i = accumulator_i + 19'(sum_add_i);
  assign total_q = accumulator_q + 19'(sum_add_q);

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      accumulator_i <= 19'sd0;
      accumulator_q <= 19'sd0;
    end else if (sums_valid) begin
      accumulator_i <= sums_end ? 19'(sum_carry_i) : total_i;
      accumulator_q <= sums_end ? 19'(sum_carry_q) : total_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_valid <= 1'b0;
    end else begin
      z_valid <= sums_valid & sums_end;
    end
  end

  always_ff @(posedge clk) begin
    z_i      <= total_i;
    z_q      <= total_q;
    z_symbol <= sums_symbol;
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  typedef struct packed {
    logic [4:0] symbol;
    symbol_t    prior;
    despread_t  value;
  } entry_t;

  entry_t    entry_new;
  logic      head_valid;
  logic      head_ready;
  entry_t    head;
  estimate_t head_estimate;
  logic      tail_valid;
  logic      tail_ready;
  entry_t    tail;

  // D = (1 - j) * (Z + ones left out by the inversions)
  assign entry_new.symbol = z_symbol;
  assign entry_new.prior  = need_prior ? prior_head.newer : '0;

  logic signed [8:0] ones_correction;
  logic signed [7:0] difference_correction;

  assign ones_correction       = {1'b0, active_ones, 1'b0};
  assign difference_correction = {active_difference, 1'b0};
  assign entry_new.value.i     = 20'(z_i) + 20'(z_q) + 20'(ones_correction);
  assign entry_new.value.q     = 20'(z_q) - 20'(z_i) + 20'(difference_correction);

  logic   pop;
  logic   first_valid;
  logic   first_ready;
  entry_t first;
  logic   second_valid;
  logic   second_ready;
  logic   first_waiting;
  logic   second_waiting;
  logic   fill_first;
  logic   fill_second;
  logic   push_ready;
  logic   result_prior_pop;
  logic   head_valid_next;
  logic   head_ready_next;
  entry_t head_next;
  logic   tail_valid_next;
  logic   tail_ready_next;
  entry_t tail_next;

  // Priors arrive in symbol order, so the oldest entry still without one
  // takes the queue head before a new entry may
  assign pop              = result_grant & head_valid;
  assign first_valid      = pop ? tail_valid : head_valid;
  assign first_ready      = pop ? tail_ready : head_ready;
  assign first            = pop ? tail : head;
  assign second_valid     = ~pop & tail_valid;
  assign second_ready     = tail_ready;
  assign first_waiting    = first_valid & ~first_ready;
  assign second_waiting   = second_valid & ~second_ready;
  assign fill_first       = first_waiting & prior_available;
  assign fill_second      = ~first_waiting & second_waiting & prior_available;
  assign push_ready       = ~need_prior | (prior_available & ~first_waiting & ~second_waiting);
  assign result_prior_pop = fill_first | fill_second | (z_valid & need_prior & push_ready);

  always_comb begin
    head_valid_next = first_valid | z_valid;
    head_ready_next = first_valid ? (first_ready | fill_first) : push_ready;
    head_next       = first_valid ? first : entry_new;
    if (fill_first) begin
      head_next.prior = prior_head.newer;
    end

    tail_valid_next = second_valid | (first_valid & z_valid);
    tail_ready_next = second_valid ? (second_ready | fill_second) : push_ready;
    tail_next       = second_valid ? tail : entry_new;
    if (fill_second) begin
      tail_next.prior = prior_head.newer;
    end

    if (sweep_start) begin
      head_valid_next = 1'b0;
      tail_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid     <= 1'b0;
      head_ready     <= 1'b0;
      tail_valid     <= 1'b0;
      tail_ready     <= 1'b0;
      result_request <= 1'b0;
    end else begin
      head_valid     <= head_valid_next;
      head_ready     <= head_ready_next;
      tail_valid     <= tail_valid_next;
      tail_ready     <= tail_ready_next;
      result_request <= head_valid_next & head_ready_next;
    end
  end

  always_ff @(posedge clk) begin
    head          <= head_next;
    head_estimate <= active_estimate[head_next.symbol[4:3]];
    tail          <= tail_next;
  end

  assign result_head.burst    = active_burst;
  assign result_head.symbol   = head.symbol;
  assign result_head.estimate = head_estimate;
  assign result_head.prior    = head.prior;
  assign result_head.value    = head.value;

  // ==========================================================================
  // Respread: (1 + j) * h(m) * d, bit-serial over d
  // ==========================================================================

  // u + jv = g * d with g = (1 + j) * h, formed most significant bit of d
  // first; the sign bit weighs -16, so the first step subtracts
  logic               prepare_start;
  logic [4:0]         prepare_symbol;
  logic [5:0]         prepare_steps;
  logic               prepare_busy;
  logic               prepare_first;
  logic               prepare_done;
  logic [4:0]         delta_i;
  logic [4:0]         delta_q;
  logic signed [5:0]  weight_i;
  logic signed [5:0]  weight_q;
  logic signed [10:0] horner_u;
  logic signed [10:0] horner_v;
  logic signed [6:0]  step_u;
  logic signed [6:0]  step_v;
  estimate_t          prepare_estimate;
  logic               current_valid;
  logic               upcoming_valid;
  logic signed [10:0] current_u;
  logic signed [10:0] current_v;
  logic signed [10:0] upcoming_u;
  logic signed [10:0] upcoming_v;

  assign prepare_busy     = |prepare_steps;
  assign prepare_first    = prepare_steps[5];
  assign prepare_done     = prepare_steps[0];
  assign prepare_estimate = active_estimate[prepare_symbol[4:3]];
  assign prepare_start    = ~despread & active & prior_available & ~prepare_busy
                          & ~(current_valid & upcoming_valid);
  assign prior_pop        = despread ? result_prior_pop : prepare_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare_steps  <= 6'd0;
      prepare_symbol <= 5'd0;
    end else if (sweep_start) begin
      prepare_steps  <= 6'd0;
      prepare_symbol <= 5'd0;
    end else begin
      prepare_steps <= {prepare_start, prepare_steps[5:1]};
      if (prepare_start) begin
        prepare_symbol <= prepare_symbol + 5'd1;
      end
    end
  end

  assign step_u = (delta_i[4] ? 7'(weight_i) : 7'sd0) - (delta_q[4] ? 7'(weight_q) : 7'sd0);
  assign step_v = (delta_q[4] ? 7'(weight_i) : 7'sd0) + (delta_i[4] ? 7'(weight_q) : 7'sd0);

  always_ff @(posedge clk) begin
    if (prepare_start) begin
      delta_i  <= {prior_head.newer.i[3], prior_head.newer.i} - {prior_head.older.i[3], prior_head.older.i};
      delta_q  <= {prior_head.newer.q[3], prior_head.newer.q} - {prior_head.older.q[3], prior_head.older.q};
      weight_i <= {prepare_estimate.i[4], prepare_estimate.i} - {prepare_estimate.q[4], prepare_estimate.q};
      weight_q <= {prepare_estimate.i[4], prepare_estimate.i} + {prepare_estimate.q[4], prepare_estimate.q};
      horner_u <= 11'sd0;
      horner_v <= 11'sd0;
    end else if (prepare_busy & ~prepare_done) begin
      delta_i  <= {delta_i[3:0], 1'b0};
      delta_q  <= {delta_q[3:0], 1'b0};
      horner_u <= prepare_first ? -11'(step_u) : (horner_u <<< 1) + 11'(step_u);
      horner_v <= prepare_first ? -11'(step_v) : (horner_v <<< 1) + 11'(step_v);
    end
  end

  logic               advance;
  logic               current_valid_advanced;
  logic               upcoming_valid_advanced;

  // The next symbol becomes current at the end word of the current one
  assign advance                 = stage_valid & stage_end & ~despread;
  assign current_valid_advanced  = advance ? upcoming_valid : current_valid;
  assign upcoming_valid_advanced = advance ? 1'b0 : upcoming_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid  <= 1'b0;
      upcoming_valid <= 1'b0;
    end else if (sweep_start) begin
      current_valid  <= 1'b0;
      upcoming_valid <= 1'b0;
    end else begin
      current_valid  <= current_valid_advanced | prepare_done;
      upcoming_valid <= upcoming_valid_advanced | (prepare_done & current_valid_advanced);
    end
  end

  always_ff @(posedge clk) begin
    if (prepare_done & ~current_valid_advanced) begin
      current_u <= horner_u;
      current_v <= horner_v;
    end else if (advance) begin
      current_u <= upcoming_u;
      current_v <= upcoming_v;
    end
    if (prepare_done & current_valid_advanced) begin
      upcoming_u <= horner_u;
      upcoming_v <= horner_v;
    end
  end

  // ==========================================================================
  // Respread: replica samples
  // ==========================================================================

  // x = (u + jv) * conj(unit): u, v, -v or -u on I and v, -u, u or -v on Q
  logic [3:0][10:0] replica_i_next;
  logic [3:0][10:0] replica_q_next;
  logic [3:0]       replica_negate_i_next;
  logic [3:0]       replica_negate_q_next;
  logic [3:0]       replica_sample;
  logic             replica_valid;

  for (genvar i = 0; i < 4; i++) begin : gen_replica
    logic               swap;
    logic               upcoming;
    logic signed [10:0] source_u;
    logic signed [10:0] source_v;

    assign swap              = stage_code_i[i] ^ stage_code_q[i];
    assign upcoming          = stage_end & ~in_before[i];
    assign replica_sample[i] = stage_sample[i] & ~despread;
    assign source_u          = upcoming ? upcoming_u : current_u;
    assign source_v          = upcoming ? upcoming_v : current_v;

    assign replica_i_next[i]        = replica_sample[i] ? ((swap ? source_v : source_u) ^ {11{stage_code_i[i]}}) : 11'd0;
    assign replica_q_next[i]        = replica_sample[i] ? ((swap ? source_u : source_v) ^ {11{stage_code_q[i]}}) : 11'd0;
    assign replica_negate_i_next[i] = replica_sample[i] & stage_code_i[i];
    assign replica_negate_q_next[i] = replica_sample[i] & stage_code_q[i];
  end

  // Cleared outputs matter: the network adds every lane in every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replica_i        <= '0;
      replica_q        <= '0;
      replica_negate_i <= '0;
      replica_negate_q <= '0;
      replica_valid    <= 1'b0;
    end else begin
      replica_i        <= replica_i_next;
      replica_q        <= replica_q_next;
      replica_negate_i <= replica_negate_i_next;
      replica_negate_q <= replica_negate_q_next;
      replica_valid    <= |replica_sample;
    end
  end

  // ==========================================================================
  // Activity
  // ==========================================================================

  logic waiting_fill;

  assign waiting_fill = ((head_valid & ~head_ready) | (tail_valid & ~tail_ready)) & prior_available;

  assign busy = stage_valid | sums_valid | z_valid | head_valid | tail_valid | replica_valid;

  assign clock_enable = load_hit | counting | sweep_start | tag_active | busy
                      | prepare_start | prepare_busy
                      | result_grant | feed_grant | feed_valid | waiting_fill;

endmodule
