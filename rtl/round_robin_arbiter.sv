// ============================================================================
// round_robin_arbiter.sv : registered one-hot round-robin grant
// ============================================================================

module round_robin_arbiter #(
  parameter int WIDTH = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] last;
  logic [WIDTH-1:0] eligible;
  logic             passed;
  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] eligible_after;
  logic [WIDTH-1:0] first_after;
  logic [WIDTH-1:0] first_any;
  logic [WIDTH-1:0] next_grant;

  // A requester's flag is one cycle late after its grant, so the lane
  // granted now is left out of the next grant.
  assign eligible = request & ~grant;

  // Positions above the last grant
  always_comb begin
    passed = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      after_last[i] = passed;
      passed = passed | last[i];
    end
  end

  assign eligible_after = eligible & after_last;

  // Lowest set bit of each candidate vector
  always_comb begin
    first_after = '0;
    first_any   = '0;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      if (eligible_after[i]) begin
        first_after = '0;
        first_after[i] = 1'b1;
      end
      if (eligible[i]) begin
        first_any = '0;
        first_any[i] = 1'b1;
      end
    end
  end

  assign next_grant = (|eligible_after) ? first_after : first_any;

  // Grant and pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant <= '0;
    end else begin
      grant <= next_grant;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= '0;
    end else if (|next_grant) begin
      last <= next_grant;
    end
  end

endmodule
