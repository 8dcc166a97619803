// ============================================================================
// sync_bit.sv : two- or three-stage synchronizer for one level signal
// ============================================================================

module sync_bit #(
  parameter logic RESET_VALUE = 1'b0,
  parameter int   STAGES      = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
    end else begin
      stage1 <= d;
    end
  end

  if (STAGES == 3) begin : g_three
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage2 <= RESET_VALUE;
        q      <= RESET_VALUE;
      end else begin
        stage2 <= stage1;
        q      <= stage2;
      end
    end
  end else begin : g_two
    assign stage2 = stage1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        q <= RESET_VALUE;
      end else begin
        q <= stage2;
      end
    end
  end

endmodule
