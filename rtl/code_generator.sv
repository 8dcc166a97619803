// ============================================================================
// code_generator.sv : code bit counts of a burst seed
// ============================================================================

module code_generator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              load,
  input  logic [10:0]       seed,
  output logic              counting,
  output logic [6:0]        ones,
  output logic signed [6:0] difference
);

  logic [10:0] state;
  logic [6:0]  remaining;

  assign counting = remaining != 7'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= 7'd0;
    end else if (load) begin
      remaining <= 7'd64;
    end else if (counting) begin
      remaining <= remaining - 7'd1;
    end
  end

  // Bit 2q is the I sign of chip q and bit 2q + 1 its Q sign: ones counts
  // both, difference counts I signs minus Q signs
  always_ff @(posedge clk) begin
    if (load) begin
      state      <= (seed == 11'd0) ? 11'd1 : seed;
      ones       <= 7'd0;
      difference <= 7'sd0;
    end else if (counting) begin
      state <= {state[0] ^ state[2], state[10:1]};
      ones  <= ones + 7'(state[0]);
      if (state[0]) begin
        difference <= remaining[0] ? difference - 7'sd1 : difference + 7'sd1;
      end
    end
  end

endmodule
