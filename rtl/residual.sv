// ============================================================================
// residual.sv : sample and replica reads, residual, broadcast
// ============================================================================

module residual
  import alytus_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  output logic                clock_enable,
  output logic                busy,

  // sequencer
  /* verilator lint_off UNUSEDSIGNAL */
  input  sweep_t              sweep,
  input  sweep_step_t         step,
  /* verilator lint_on UNUSEDSIGNAL */

  // sample banks
  output logic [2:0]          sample_read,
  output logic [8:0]          sample_address,
  input  logic [2:0][63:0]    sample_data,

  // replica-sum banks, port B
  output logic [7:0]          replica_read,
  output logic [8:0]          replica_address,
  input  logic [7:0][31:0]    replica_data,
  input  logic                replica_capture,
  output replica_sum_t [7:0]  replica_captured,

  // broadcast, the tag one cycle ahead of its residuals
  output logic                tag_source_valid,
  output logic [9:0]          tag_source_address,
  output logic                tag_valid,
  output logic [9:0]          tag_address,
  output residual_t [3:0]     residuals
);

  // ==========================================================================
  // Read
  // ==========================================================================

  logic       read_valid;
  logic [9:0] read_word;
  logic [1:0] read_bank;
  logic       read_set;
  logic       read_use;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= step.valid;
    end
  end

  always_ff @(posedge clk) begin
    read_word <= step.address;
  end

  assign read_bank = read_word[9] ? sweep.sample_bank_second : sweep.sample_bank_first;
  assign read_set  = read_word[9] ^ sweep.replica_set_first;
  assign read_use  = read_word[9] ? sweep.replica_use_second : sweep.replica_use_first;

  // A half whose sums are not in use is not read at all
  for (genvar b = 0; b < 3; b++) begin : gen_sample_read
    assign sample_read[b] = read_valid & sweep.despread & (read_bank == 2'(b));
  end

  for (genvar b = 0; b < 8; b++) begin : gen_replica_read
    assign replica_read[b] = read_valid & sweep.despread & read_use & (read_set == (b >= 4));
  end

  assign sample_address  = read_word[8:0];
  assign replica_address = read_word[8:0];

  // ==========================================================================
  // Fetch and capture
  // ==========================================================================

  logic       fetch_valid;
  logic [9:0] fetch_word;
  logic [1:0] fetch_bank;
  logic       fetch_set;
  logic       fetch_use;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_word <= read_word;
    fetch_bank <= read_bank;
    fetch_set  <= read_set;
    fetch_use  <= read_use;
  end

  // Capture registers sit at the macro outputs with no logic in front,
  // because the two-port data arrives late in the cycle
  logic [2:0][63:0] sample_captured;

  always_ff @(posedge clk) begin
    sample_captured  <= sample_data;
    replica_captured <= replica_data;
  end

  logic       capture_valid;
  logic [9:0] capture_word;
  logic [1:0] capture_bank;
  logic       capture_set;
  logic       capture_use;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_word <= fetch_word;
    capture_bank <= fetch_bank;
    capture_set  <= fetch_set;
    capture_use  <= fetch_use;
  end

  // ==========================================================================
  // Word pipeline
  // ==========================================================================

  logic       select_valid;
  logic [9:0] select_word;
  logic       partial_valid;
  logic [9:0] partial_word;
  logic       scaled_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid  <= 1'b0;
      partial_valid <= 1'b0;
      scaled_valid  <= 1'b0;
    end else begin
      select_valid  <= capture_valid;
      partial_valid <= select_valid;
      scaled_valid  <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_word  <= capture_word;
    partial_word <= select_word;
  end

  // ==========================================================================
  // Positions
  // ==========================================================================

  logic signed [5:0] factor_low;
  logic signed [5:0] factor_high;

  assign factor_low  = {2'b00, sweep.factor[3:0]};
  assign factor_high = {2'b00, sweep.factor[7:4]};

  residual_t [3:0] residual_next;
  residual_t [3:0] residual_source;

  // Each position registers its selected sample and sum, so that its
  // multipliers start from its own registers. One set of bank and set
  // selects serves all four, because only a mux follows them.
  for (genvar k = 0; k < 4; k++) begin : gen_position
    sample_t      sample_next;
    replica_sum_t sum_next;
    sample_t      select_sample;
    replica_sum_t select_sum;
    sample_t      partial_sample;
    sample_t      scaled_sample;

    // Bank and set select, use mask
    always_comb begin
      case (capture_bank)
        2'd0:    sample_next = sample_captured[0][16*k +: 16];
        2'd1:    sample_next = sample_captured[1][16*k +: 16];
        default: sample_next = sample_captured[2][16*k +: 16];
      endcase
    end

    assign sum_next = capture_use ? replica_captured[{capture_set, 2'(k)}] : '0;

    always_ff @(posedge clk) begin
      select_sample  <= sample_next;
      select_sum     <= sum_next;
      partial_sample <= select_sample;
      scaled_sample  <= partial_sample;
    end

    for (genvar c = 0; c < 2; c++) begin : gen_component
      logic signed [15:0] sum;
      logic signed [19:0] low;
      logic signed [19:0] high;
      logic signed [19:0] partial_low;
      logic signed [19:0] partial_high;
      // the low byte of f * R is shifted out
      /* verilator lint_off UNUSEDSIGNAL */
      logic signed [23:0] product;
      /* verilator lint_on UNUSEDSIGNAL */
      logic signed [15:0] scaled;
      logic signed [7:0]  sample;
      logic signed [16:0] difference;
      logic signed [11:0] saturated;

      // f * R split into two 4-bit halves of f, added in the next stage
      assign sum  = (c == 0) ? select_sum.i : select_sum.q;
      assign low  = sum * factor_low;
      assign high = sum * factor_high;

      always_ff @(posedge clk) begin
        partial_low  <= low;
        partial_high <= high;
      end

      assign product = {partial_high, 4'b0000} + {{4{partial_low[19]}}, partial_low};

      always_ff @(posedge clk) begin
        scaled <= product[23:8];
      end

      // Subtract and clip
      assign sample     = (c == 0) ? scaled_sample.i : scaled_sample.q;
      assign difference = 17'(sample) - 17'(scaled);

      always_comb begin
        if (difference > 17'sd2047) begin
          saturated = 12'sd2047;
        end else if (difference < -17'sd2048) begin
          saturated = -12'sd2048;
        end else begin
          saturated = difference[11:0];
        end
      end

      if (c == 0) begin : gen_in_phase
        assign residual_next[k].i = saturated;
      end else begin : gen_quadrature
        assign residual_next[k].q = saturated;
      end
    end
  end

  // ==========================================================================
  // Broadcast
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_source_valid <= 1'b0;
      tag_valid        <= 1'b0;
    end else begin
      tag_source_valid <= partial_valid;
      tag_valid        <= tag_source_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_source_address <= partial_word;
    tag_address        <= tag_source_address;
    residual_source    <= residual_next;
    residuals          <= residual_source;
  end

  // ==========================================================================
  // Activity
  // ==========================================================================

  assign busy = read_valid | fetch_valid | capture_valid | select_valid
              | partial_valid | scaled_valid | tag_source_valid | tag_valid;

  assign clock_enable = step.valid | busy | replica_capture;

endmodule
