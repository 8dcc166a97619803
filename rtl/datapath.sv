// ============================================================================
// datapath.sv : sample and replica banks, residual, lanes, adder trees
// ============================================================================

module datapath
  import alytus_pkg::*;
#(
  parameter int LANES = 12
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // sequencer
  input  sweep_t                      sweep,
  input  sweep_t                      sweep_next,
  input  logic                        sweep_start,
  input  sweep_step_t                 step,
  input  lane_load_t                  lane_load,
  output logic                        busy,

  // sample input
  input  sample_write_t               sample_write,

  // symbol processor
  output logic         [LANES-1:0]    result_request,
  output lane_result_t [LANES-1:0]    result_head,
  input  logic         [LANES-1:0]    result_grant,

  // lane feed
  output logic          [LANES-1:0]   feed_request_valid,
  output feed_request_t [LANES-1:0]   feed_request,
  input  logic          [LANES-1:0]   feed_grant,
  input  logic          [LANES-1:0]   feed_valid,
  input  feed_data_t                  feed_data
);

  // ==========================================================================
  // Sample banks
  // ==========================================================================

  logic [2:0]       sample_read;
  logic [8:0]       sample_read_address;
  logic [2:0][63:0] sample_data;
  logic [2:0]       sample_bank_write;
  logic [2:0]       sample_bank_enable;
  logic [2:0][8:0]  sample_bank_address;

  // The fill bank is never one of the two banks being read
  for (genvar b = 0; b < 3; b++) begin : gen_sample_bank
    assign sample_bank_write[b]   = sample_write.valid & (sample_write.bank == 2'(b));
    assign sample_bank_enable[b]  = sample_bank_write[b] | sample_read[b];
    assign sample_bank_address[b] = sample_bank_write[b] ? sample_write.address : sample_read_address;
  end

  sram_1p_512x64 u_smp0 (
    .clk        (clk),
    .enable     (sample_bank_enable[0]),
    .write      (sample_bank_write[0]),
    .address    (sample_bank_address[0]),
    .write_data (sample_write.data),
    .write_mask ({64{1'b1}}),
    .read_data  (sample_data[0])
  );

  sram_1p_512x64 u_smp1 (
    .clk        (clk),
    .enable     (sample_bank_enable[1]),
    .write      (sample_bank_write[1]),
    .address    (sample_bank_address[1]),
    .write_data (sample_write.data),
    .write_mask ({64{1'b1}}),
    .read_data  (sample_data[1])
  );

  sram_1p_512x64 u_smp2 (
    .clk        (clk),
    .enable     (sample_bank_enable[2]),
    .write      (sample_bank_write[2]),
    .address    (sample_bank_address[2]),
    .write_data (sample_write.data),
    .write_mask ({64{1'b1}}),
    .read_data  (sample_data[2])
  );

  // ==========================================================================
  // Replica-sum banks
  // ==========================================================================

  logic [7:0]         residual_replica_read;
  logic [8:0]         residual_replica_address;
  logic [7:0]         network_replica_read;
  logic [8:0]         network_replica_address;
  logic [7:0]         replica_read;
  logic [8:0]         replica_read_address;
  logic [7:0][31:0]   replica_data;
  logic [7:0]         replica_write;
  logic [8:0]         replica_write_address;
  replica_sum_t [3:0] replica_write_data;

  // Port B serves the residual in a despread sweep and the network in a
  // respread sweep, never both
  assign replica_read         = residual_replica_read | network_replica_read;
  assign replica_read_address = (|network_replica_read) ? network_replica_address : residual_replica_address;

  sram_2p_512x32 u_rs0 (
    .clk           (clk),
    .write_enable  (replica_write[0]),
    .write_address (replica_write_address),
    .write_data    (replica_write_data[0]),
    .read_enable   (replica_read[0]),
    .read_address  (replica_read_address),
    .read_data     (replica_data[0])
  );

  sram_2p_512x32 u_rs1 (
    .clk           (clk),
    .write_enable  (replica_write[1]),
    .write_address (replica_write_address),
    .write_data    (replica_write_data[1]),
    .read_enable   (replica_read[1]),
    .read_address  (replica_read_address),
    .read_data     (replica_data[1])
  );

  sram_2p_512x32 u_rs2 (
    .clk           (clk),
    .write_enable  (replica_write[2]),
    .write_address (replica_write_address),
    .write_data    (replica_write_data[2]),
    .read_enable   (replica_read[2]),
    .read_address  (replica_read_address),
    .read_data     (replica_data[2])
  );

  sram_2p_512x32 u_rs3 (
    .clk           (clk),
    .write_enable  (replica_write[3]),
    .write_address (replica_write_address),
    .write_data    (replica_write_data[3]),
    .read_enable   (replica_read[3]),
    .read_address  (replica_read_address),
    .read_data     (replica_data[3])
  );

  sram_2p_512x32 u_rs4 (
    .clk           (clk),
    .write_enable  (replica_write[4]),
    .write_address (replica_write_address),
    .write_data    (replica_write_data[0]),
    .read_enable   (replica_read[4]),
    .read_address  (replica_read_address),
    .read_data     (replica_data[4])
  );

  sram_2p_512x32 u_rs5 (
    .clk           (clk),
    .write_enable  (replica_write[5]),
    .write_address (replica_write_address),
    .write_data    (replica_write_data[1]),
    .read_enable   (replica_read[5]),
    .read_address  (replica_read_address),
    .read_data     (replica_data[5])
  );

  sram_2p_512x32 u_rs6 (
    .clk           (clk),
    .write_enable  (replica_write[6]),
    .write_address (replica_write_address),
    .write_data    (replica_write_data[2]),
    .read_enable   (replica_read[6]),
    .read_address  (replica_read_address),
    .read_data     (replica_data[6])
  );

  sram_2p_512x32 u_rs7 (
    .clk           (clk),
    .write_enable  (replica_write[7]),
    .write_address (replica_write_address),
    .write_data    (replica_write_data[3]),
    .read_enable   (replica_read[7]),
    .read_address  (replica_read_address),
    .read_data     (replica_data[7])
  );

  // ==========================================================================
  // Residual
  // ==========================================================================

  logic               residual_clk;
  logic               residual_clock_enable;
  logic               residual_busy;
  logic               replica_capture;
  replica_sum_t [7:0] replica_captured;
  logic               tag_source_valid;
  logic [9:0]         tag_source_address;
  logic               tag_valid;
  logic [9:0]         tag_address;
  residual_t [3:0]    residuals;

  clock_gate u_residual_gate (
    .clk         (clk),
    .enable      (residual_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (residual_clk)
  );

  residual u_residual (
    .clk                (residual_clk),
    .rst_n              (rst_n),
    .clock_enable       (residual_clock_enable),
    .busy               (residual_busy),
    .sweep              (sweep),
    .step               (step),
    .sample_read        (sample_read),
    .sample_address     (sample_read_address),
    .sample_data        (sample_data),
    .replica_read       (residual_replica_read),
    .replica_address    (residual_replica_address),
    .replica_data       (replica_data),
    .replica_capture    (replica_capture),
    .replica_captured   (replica_captured),
    .tag_source_valid   (tag_source_valid),
    .tag_source_address (tag_source_address),
    .tag_valid          (tag_valid),
    .tag_address        (tag_address),
    .residuals          (residuals)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [LANES-1:0]            lane_busy;
  logic [LANES-1:0][3:0][10:0] replica_i;
  logic [LANES-1:0][3:0][10:0] replica_q;
  logic [LANES-1:0][3:0]       replica_negate_i;
  logic [LANES-1:0][3:0]       replica_negate_q;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic lane_clk;
    logic lane_clock_enable;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (lane_clock_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    lane #(
      .INDEX (l)
    ) u_lane (
      .clk                (lane_clk),
      .rst_n              (rst_n),
      .clock_enable       (lane_clock_enable),
      .busy               (lane_busy[l]),
      .sweep              (sweep),
      .sweep_start        (sweep_start),
      .lane_load          (lane_load),
      .tag_valid          (tag_valid),
      .tag_address        (tag_address),
      .residuals          (residuals),
      .replica_i          (replica_i[l]),
      .replica_q          (replica_q[l]),
      .replica_negate_i   (replica_negate_i[l]),
      .replica_negate_q   (replica_negate_q[l]),
      .result_request     (result_request[l]),
      .result_head        (result_head[l]),
      .result_grant       (result_grant[l]),
      .feed_request_valid (feed_request_valid[l]),
      .feed_request       (feed_request[l]),
      .feed_grant         (feed_grant[l]),
      .feed_valid         (feed_valid[l]),
      .feed_data          (feed_data)
    );
  end

  // ==========================================================================
  // Accumulation network
  // ==========================================================================

  logic network_clk;
  logic network_clock_enable;
  logic network_busy;

  clock_gate u_network_gate (
    .clk         (clk),
    .enable      (network_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (network_clk)
  );

  accumulation_network #(
    .LANES (LANES)
  ) u_accumulation_network (
    .clk              (network_clk),
    .rst_n            (rst_n),
    .clock_enable     (network_clock_enable),
    .busy             (network_busy),
    .sweep            (sweep),
    .sweep_next       (sweep_next),
    .tag_valid        (tag_source_valid),
    .tag_address      (tag_source_address),
    .replica_i        (replica_i),
    .replica_q        (replica_q),
    .replica_negate_i (replica_negate_i),
    .replica_negate_q (replica_negate_q),
    .read             (network_replica_read),
    .read_address     (network_replica_address),
    .capture          (replica_capture),
    .captured         (replica_captured),
    .write            (replica_write),
    .write_address    (replica_write_address),
    .write_data       (replica_write_data)
  );

  // ==========================================================================
  // Activity
  // ==========================================================================

  assign busy = residual_busy | network_busy | (|lane_busy);

endmodule
