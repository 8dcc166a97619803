// ============================================================================
// adder_tree.sv : two-stage sum of one position across lanes
// ============================================================================

module adder_tree #(
  parameter int INPUTS      = 12,
  parameter int INPUT_WIDTH = 11,
  parameter int SUM_WIDTH   = 16
) (
  input  logic                               clk,
  input  logic [INPUTS-1:0][INPUT_WIDTH-1:0] values,
  input  logic [INPUTS-1:0]                  carries,
  output logic [SUM_WIDTH-1:0]               sum
);

  localparam int GROUPS = (INPUTS + 3) / 4;

  // ==========================================================================
  // Groups of four, with their carries
  // ==========================================================================

  logic [SUM_WIDTH-1:0] group_total [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    localparam int FIRST = 4 * g;
    localparam int COUNT = (INPUTS - FIRST < 4) ? INPUTS - FIRST : 4;

    logic [SUM_WIDTH-1:0] total;

    always_comb begin
      total = '0;
      for (int k = 0; k < COUNT; k++) begin
        total = total + SUM_WIDTH'($signed(values[FIRST + k])) + SUM_WIDTH'(carries[FIRST + k]);
      end
    end

    always_ff @(posedge clk) begin
      group_total[g] <= total;
    end
  end

  // ==========================================================================
  // Sum of the groups
  // ==========================================================================

  logic [SUM_WIDTH-1:0] sum_next;

  always_comb begin
    sum_next = '0;
    for (int g = 0; g < GROUPS; g++) begin
      sum_next = sum_next + group_total[g];
    end
  end

  always_ff @(posedge clk) begin
    sum <= sum_next;
  end

endmodule
