// ============================================================================
// symbol_processor.sv : add-back, derotation and clipping pipeline
// ============================================================================

module symbol_processor
  import alytus_pkg::*;
#(
  parameter int LANES = 12
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // result heads and grant
  input  logic         [LANES-1:0] grant,
  input  lane_result_t [LANES-1:0] head,

  // sweep settings
  input  logic         [7:0]       factor,
  input  logic         [4:0]       symbol_shift,
  input  logic                     bank,
  input  logic                     half,

  // pipeline state
  output logic                     active,

  // symbol write
  output logic                     write_valid,
  output logic                     write_bank,
  output logic         [8:0]       write_address,
  output symbol_t                  write_symbol,
  output logic         [7:0]       write_byte_enable
);

  localparam int RESULT_BITS = $bits(lane_result_t);

  // ==========================================================================
  // Head capture
  // ==========================================================================

  logic [RESULT_BITS-1:0] selected;
  lane_result_t           captured;
  logic                   captured_valid;

  always_comb begin
    selected = '0;
    for (int l = 0; l < LANES; l++) begin
      selected = selected | (head[l] & {RESULT_BITS{grant[l]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_valid <= 1'b0;
      captured       <= '0;
    end else begin
      captured_valid <= |grant;
      captured       <= lane_result_t'(selected);
    end
  end

  // ==========================================================================
  // Estimate times prior symbol
  // ==========================================================================

  logic signed [9:0]  replica_i;
  logic signed [9:0]  replica_q;
  logic               replica_valid;
  despread_t          replica_value;
  estimate_t          replica_estimate;
  logic        [5:0]  replica_burst;
  logic        [4:0]  replica_symbol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replica_valid    <= 1'b0;
      replica_i        <= '0;
      replica_q        <= '0;
      replica_value    <= '0;
      replica_estimate <= '0;
      replica_burst    <= '0;
      replica_symbol   <= '0;
    end else begin
      replica_valid    <= captured_valid;
      replica_i        <= 10'(captured.estimate.i * captured.prior.i) - 10'(captured.estimate.q * captured.prior.q);
      replica_q        <= 10'(captured.estimate.i * captured.prior.q) + 10'(captured.estimate.q * captured.prior.i);
      replica_value    <= captured.value;
      replica_estimate <= captured.estimate;
      replica_burst    <= captured.burst;
      replica_symbol   <= captured.symbol;
    end
  end

  // ==========================================================================
  // Add-back
  // ==========================================================================

  // D + ((f * r) >>> 1) is formed as (2D + f * r) >>> 1, one multiply-add
  logic signed [8:0]  factor_signed;
  logic signed [21:0] doubled_i;
  logic signed [21:0] doubled_q;
  logic signed [20:0] restored_i;
  logic signed [20:0] restored_q;
  logic               restored_valid;
  estimate_t          restored_estimate;
  logic        [5:0]  restored_burst;
  logic        [4:0]  restored_symbol;

  assign factor_signed = $signed({1'b0, factor});
  assign doubled_i     = $signed({replica_value.i[19], replica_value.i, 1'b0}) + 22'(factor_signed * replica_i);
  assign doubled_q     = $signed({replica_value.q[19], replica_value.q, 1'b0}) + 22'(factor_signed * replica_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restored_valid    <= 1'b0;
      restored_i        <= '0;
      restored_q        <= '0;
      restored_estimate <= '0;
      restored_burst    <= '0;
      restored_symbol   <= '0;
    end else begin
      restored_valid    <= replica_valid;
      restored_i        <= 21'(doubled_i >>> 1);
      restored_q        <= 21'(doubled_q >>> 1);
      restored_estimate <= replica_estimate;
      restored_burst    <= replica_burst;
      restored_symbol   <= replica_symbol;
    end
  end

  // ==========================================================================
  // Derotation products
  // ==========================================================================

  logic signed [25:0] product_ii;
  logic signed [25:0] product_qq;
  logic signed [25:0] product_qi;
  logic signed [25:0] product_iq;
  logic               product_valid;
  logic        [5:0]  product_burst;
  logic        [4:0]  product_symbol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid  <= 1'b0;
      product_ii     <= '0;
      product_qq     <= '0;
      product_qi     <= '0;
      product_iq     <= '0;
      product_burst  <= '0;
      product_symbol <= '0;
    end else begin
      product_valid  <= restored_valid;
      product_ii     <= 26'(restored_i * restored_estimate.i);
      product_qq     <= 26'(restored_q * restored_estimate.q);
      product_qi     <= 26'(restored_q * restored_estimate.i);
      product_iq     <= 26'(restored_i * restored_estimate.q);
      product_burst  <= restored_burst;
      product_symbol <= restored_symbol;
    end
  end

  // ==========================================================================
  // Derotated value
  // ==========================================================================

  logic signed [25:0] derotated_i;
  logic signed [25:0] derotated_q;
  logic               derotated_valid;
  logic        [5:0]  derotated_burst;
  logic        [4:0]  derotated_symbol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      derotated_valid  <= 1'b0;
      derotated_i      <= '0;
      derotated_q      <= '0;
      derotated_burst  <= '0;
      derotated_symbol <= '0;
    end else begin
      derotated_valid  <= product_valid;
      derotated_i      <= product_ii + product_qq;
      derotated_q      <= product_qi - product_iq;
      derotated_burst  <= product_burst;
      derotated_symbol <= product_symbol;
    end
  end

  // ==========================================================================
  // Scaling and clipping
  // ==========================================================================

  // The rounded shift (z + 2^(k-1)) >>> k equals ((2z >>> k) + 1) >>> 1, which
  // also covers k = 0 without a rounding term. Inside the clipping range the
  // result fits four bits, so the rounding works on the low bits alone.
  logic signed [26:0] scaled_i;
  logic signed [26:0] scaled_q;
  logic signed [3:0]  rounded_i;
  logic signed [3:0]  rounded_q;
  logic signed [3:0]  clipped_i;
  logic signed [3:0]  clipped_q;

  assign scaled_i  = $signed({derotated_i, 1'b0}) >>> symbol_shift;
  assign scaled_q  = $signed({derotated_q, 1'b0}) >>> symbol_shift;
  assign rounded_i = scaled_i[4:1] + {3'd0, scaled_i[0]};
  assign rounded_q = scaled_q[4:1] + {3'd0, scaled_q[0]};

  always_comb begin
    if (scaled_i > 27'sd14) begin
      clipped_i = 4'sd7;
    end else if (scaled_i < -27'sd17) begin
      clipped_i = -4'sd8;
    end else begin
      clipped_i = rounded_i;
    end
  end

  always_comb begin
    if (scaled_q > 27'sd14) begin
      clipped_q = 4'sd7;
    end else if (scaled_q < -27'sd17) begin
      clipped_q = -4'sd8;
    end else begin
      clipped_q = rounded_q;
    end
  end

  // ==========================================================================
  // Symbol write
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid       <= 1'b0;
      write_bank        <= 1'b0;
      write_address     <= '0;
      write_symbol      <= '0;
      write_byte_enable <= '0;
    end else begin
      write_valid       <= derotated_valid;
      write_bank        <= bank;
      write_address     <= {half, derotated_burst, derotated_symbol[4:3]};
      write_symbol.i    <= clipped_i;
      write_symbol.q    <= clipped_q;
      write_byte_enable <= 8'(1) << derotated_symbol[2:0];
    end
  end

  assign active = captured_valid || replica_valid || restored_valid || product_valid || derotated_valid || write_valid;

endmodule
