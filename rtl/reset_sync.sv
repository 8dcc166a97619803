// ============================================================================
// reset_sync.sv : reset synchronizer with scan bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  input  logic scan_rst_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // assertion is asynchronous, release takes two edges of clk
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // in scan mode the pin drives the reset tree directly
  assign rst_n = scan_mode ? scan_rst_n : stage2;

endmodule
