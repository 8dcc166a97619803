// ============================================================================
// symbol_path.sv : symbol processor, lane feed, symbol banks, output
// ============================================================================

module symbol_path
  import alytus_pkg::*;
#(
  parameter int LANES = 12
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // sequencer
  // verilator lint_off UNUSEDSIGNAL
  input  sweep_t                      sweep,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                        sweep_start,
  input  logic                        window_start,
  input  logic                        window_record_valid,
  input  window_record_t              window_record,
  output logic                        busy,

  // lanes
  input  logic         [LANES-1:0]    result_request,
  input  lane_result_t [LANES-1:0]    result_head,
  output logic         [LANES-1:0]    result_grant,
  input  logic          [LANES-1:0]   feed_request_valid,
  input  feed_request_t [LANES-1:0]   feed_request,
  output logic          [LANES-1:0]   feed_grant,
  output logic          [LANES-1:0]   feed_valid,
  output feed_data_t                  feed_data,

  // soft-symbol port
  output logic                        sym_valid,
  input  logic                        sym_ready,
  output logic [31:0]                 sym_data
);

  // ==========================================================================
  // Sweep settings
  // ==========================================================================

  logic       sweep_despread;
  logic [1:0] sweep_stage;
  logic [7:0] sweep_factor;
  logic [4:0] sweep_shift;
  logic       sweep_half;

  // The add-back is zero at stage 0, where the factor weights the carry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_despread <= 1'b0;
      sweep_stage    <= '0;
      sweep_factor   <= '0;
      sweep_shift    <= '0;
      sweep_half     <= 1'b0;
    end else if (sweep_start) begin
      sweep_despread <= sweep.despread;
      sweep_stage    <= sweep.stage;
      sweep_factor   <= (sweep.stage == 2'd0) ? 8'd0 : sweep.factor;
      sweep_shift    <= sweep.symbol_shift;
      sweep_half     <= sweep.symbol_half;
    end
  end

  // ==========================================================================
  // Result grant and symbol processor
  // ==========================================================================

  logic              processor_active;
  logic              processor_enable;
  logic              processor_clk;
  logic              write_valid;
  logic              write_bank;
  logic        [8:0] write_address;
  symbol_t           write_symbol;
  logic        [7:0] write_byte_enable;

  round_robin_arbiter #(
    .WIDTH (LANES)
  ) u_result_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (result_request),
    .grant   (result_grant)
  );

  assign busy             = (|result_grant) || processor_active;
  assign processor_enable = busy;

  clock_gate u_processor_gate (
    .clk         (clk),
    .enable      (processor_enable),
    .test_enable (scan_en),
    .gated_clk   (processor_clk)
  );

  symbol_processor #(
    .LANES (LANES)
  ) u_processor (
    .clk               (processor_clk),
    .rst_n             (rst_n),
    .grant             (result_grant),
    .head              (result_head),
    .factor            (sweep_factor),
    .symbol_shift      (sweep_shift),
    .bank              (sweep_stage[0]),
    .half              (sweep_half),
    .active            (processor_active),
    .write_valid       (write_valid),
    .write_bank        (write_bank),
    .write_address     (write_address),
    .write_symbol      (write_symbol),
    .write_byte_enable (write_byte_enable)
  );

  // ==========================================================================
  // Lane feed
  // ==========================================================================

  logic [1:0]  feed_read_valid;
  logic [8:0]  feed_read_address;
  logic [63:0] bank_data [2];

  round_robin_arbiter #(
    .WIDTH (LANES)
  ) u_feed_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (feed_request_valid),
    .grant   (feed_grant)
  );

  lane_feed #(
    .LANES (LANES)
  ) u_feed (
    .clk            (clk),
    .rst_n          (rst_n),
    .grant          (feed_grant),
    .request        (feed_request),
    .despread       (sweep_despread),
    .stage          (sweep_stage),
    .half           (sweep_half),
    .read_valid     (feed_read_valid),
    .read_address   (feed_read_address),
    .bank_data      (bank_data),
    .response_valid (feed_valid),
    .response       (feed_data)
  );

  // ==========================================================================
  // Symbol output
  // ==========================================================================

  logic [1:0] output_read_valid;
  logic [8:0] output_read_address;
  logic [1:0] output_read_accept;

  symbol_output u_output (
    .clk                 (clk),
    .rst_n               (rst_n),
    .window_start        (window_start),
    .window_record_valid (window_record_valid),
    .window_record       (window_record),
    .read_valid          (output_read_valid),
    .read_address        (output_read_address),
    .read_accept         (output_read_accept),
    .bank_data           (bank_data),
    .sym_valid           (sym_valid),
    .sym_ready           (sym_ready),
    .sym_data            (sym_data)
  );

  // ==========================================================================
  // Symbol banks
  // ==========================================================================

  logic        bank_enable [2];
  logic        bank_write [2];
  logic [8:0]  bank_address [2];
  logic [63:0] bank_write_data [2];
  logic [63:0] bank_write_mask [2];
  logic [63:0] bank_read_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    symbol_bank_port u_port (
      .clk               (clk),
      .rst_n             (rst_n),
      .write_valid       (write_valid && (write_bank == 1'(b))),
      .write_address     (write_address),
      .write_symbol      (write_symbol),
      .write_byte_enable (write_byte_enable),
      .feed_valid        (feed_read_valid[b]),
      .feed_address      (feed_read_address),
      .output_valid      (output_read_valid[b]),
      .output_address    (output_read_address),
      .output_accept     (output_read_accept[b]),
      .bank_enable       (bank_enable[b]),
      .bank_write        (bank_write[b]),
      .bank_address      (bank_address[b]),
      .bank_write_data   (bank_write_data[b]),
      .bank_write_mask   (bank_write_mask[b]),
      .bank_read_data    (bank_read_data[b]),
      .read_data         (bank_data[b])
    );
  end

  sram_1p_512x64 u_sym0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .write_mask (bank_write_mask[0]),
    .read_data  (bank_read_data[0])
  );

  sram_1p_512x64 u_sym1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .write_mask (bank_write_mask[1]),
    .read_data  (bank_read_data[1])
  );

endmodule
