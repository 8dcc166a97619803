// ============================================================================
// grid_count.sv : clk counter cleared through a smp_rst_n flag
// ============================================================================

module grid_count (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       smp_clk,
  input  logic       smp_rst_n,
  input  logic       smp_valid,
  input  logic       scan_en,
  input  logic       scan_mode,
  output logic [3:0] count,
  output logic       smp_seen
);

  logic live;

  // clk flag cleared asynchronously by the other domain's reset
  always_ff @(posedge clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      live <= 1'b0;
    end else begin
      live <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 4'd0;
    end else if (!live) begin
      count <= 4'd0;
    end else begin
      count <= count + 4'd1;
    end
  end

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      smp_seen <= 1'b0;
    end else begin
      smp_seen <= smp_valid;
    end
  end

endmodule
