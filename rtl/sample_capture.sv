// ============================================================================
// sample_capture.sv : sample pins, ignore period and window grid
// ============================================================================

module sample_capture (
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        smp_valid,
  input  logic [15:0] smp_data,
  output logic        entry_valid,
  output logic [32:0] entry
);

  localparam logic [3:0] IGNORE_CYCLES = 4'd12;

  logic [3:0]  ignore_count;
  logic        ignore_done;
  logic        take;
  logic [15:0] sample;
  logic [10:0] sample_index;
  logic [15:0] half_number;

  // ==========================================================================
  // Ignore period
  // ==========================================================================

  assign ignore_done = (ignore_count == IGNORE_CYCLES);

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      ignore_count <= 4'd0;
    end else if (!ignore_done) begin
      ignore_count <= ignore_count + 4'd1;
    end
  end

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      take   <= 1'b0;
      sample <= 16'd0;
    end else begin
      take   <= smp_valid & ignore_done;
      sample <= smp_data;
    end
  end

  // ==========================================================================
  // Window grid
  // ==========================================================================

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      sample_index <= 11'd0;
      half_number  <= 16'd0;
    end else if (take) begin
      sample_index <= sample_index + 11'd1;
      if (sample_index == 11'd2047) begin
        half_number <= half_number + 16'd1;
      end
    end
  end

  // entry: half-window number, first-of-half flag, sample
  assign entry_valid = take;
  assign entry       = {half_number, sample_index == 11'd0, sample};

endmodule
