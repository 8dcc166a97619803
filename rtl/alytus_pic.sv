// ============================================================================
// alytus_pic.sv : PIC burst demodulator top level
// ============================================================================

module alytus_pic
  import alytus_pkg::*;
#(
  parameter int LANES = 8
) (
  // clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // sample port
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        smp_valid,
  input  logic [15:0] smp_data,

  // descriptor port
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [63:0] desc_data,

  // soft-symbol port
  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [31:0] sym_data,

  // test
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_n_clk;
  logic rst_n_smp;
  logic fifo_rst_n;
  logic fifo_write_rst_n;
  logic grid_live;
  logic grid_restart;

  // the sample FIFO's write side is held by either reset
  assign fifo_rst_n = rst_n & smp_rst_n;

  reset_sync u_reset_clk (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .scan_rst_n  (rst_n),
    .rst_n       (rst_n_clk)
  );

  reset_sync u_reset_smp (
    .clk         (smp_clk),
    .async_rst_n (smp_rst_n),
    .scan_mode   (scan_mode),
    .scan_rst_n  (smp_rst_n),
    .rst_n       (rst_n_smp)
  );

  reset_sync u_reset_fifo_write (
    .clk         (smp_clk),
    .async_rst_n (fifo_rst_n),
    .scan_mode   (scan_mode),
    .scan_rst_n  (smp_rst_n),
    .rst_n       (fifo_write_rst_n)
  );

  // The clk domain sees smp_rst_n only as a synchronized level, and clears
  // its grid state synchronously while it is low. A reset of clk alone sets
  // the level high, so it does not restart the grid.
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_grid_sync (
    .clk   (clk),
    .rst_n (rst_n_clk),
    .d     (smp_rst_n),
    .q     (grid_live)
  );

  assign grid_restart = ~grid_live;

  // ==========================================================================
  // Sample input
  // ==========================================================================

  sample_write_t sample_write;
  logic          half_start;
  logic [15:0]   half_number;
  logic          window_ready;
  logic [1:0]    window_bank_first;
  logic [1:0]    window_bank_second;

  sample_input u_sample_input (
    .smp_clk            (smp_clk),
    .smp_rst_n          (rst_n_smp),
    .fifo_write_rst_n   (fifo_write_rst_n),
    .smp_valid          (smp_valid),
    .smp_data           (smp_data),
    .clk                (clk),
    .rst_n              (rst_n_clk),
    .grid_restart       (grid_restart),
    .sample_write       (sample_write),
    .half_start         (half_start),
    .half_number        (half_number),
    .window_ready       (window_ready),
    .window_bank_first  (window_bank_first),
    .window_bank_second (window_bank_second)
  );

  // ==========================================================================
  // Descriptor input and bank
  // ==========================================================================

  logic        desc_write_valid;
  logic [7:0]  desc_write_address;
  logic [63:0] desc_write_data;
  logic        desc_write_grant;
  logic        desc_read_valid;
  logic [7:0]  desc_read_address;
  logic [61:0] desc_read_data;

  logic        window_due;
  logic        offer_valid;
  logic [15:0] offer_window;
  logic [1:0]  offer_bank_first;
  logic [1:0]  offer_bank_second;
  logic        offer_list;
  logic        offer_slot;
  logic [6:0]  offer_bursts;
  logic [2:0]  offer_rejected;
  logic [2:0]  offer_duplicate;
  logic [5:0]  offer_dropped;
  config_t     offer_config;
  logic [1:0]  list_release;

  descriptor_input #(
    .LANES (LANES)
  ) u_descriptor_input (
    .clk                (clk),
    .rst_n              (rst_n_clk),
    .grid_restart       (grid_restart),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready),
    .desc_data          (desc_data),
    .half_start         (half_start),
    .half_number        (half_number),
    .window_ready       (window_ready),
    .window_bank_first  (window_bank_first),
    .window_bank_second (window_bank_second),
    .write_valid        (desc_write_valid),
    .write_address      (desc_write_address),
    .write_data         (desc_write_data),
    .write_grant        (desc_write_grant),
    .window_due         (window_due),
    .offer_valid        (offer_valid),
    .offer_window       (offer_window),
    .offer_bank_first   (offer_bank_first),
    .offer_bank_second  (offer_bank_second),
    .offer_list         (offer_list),
    .offer_slot         (offer_slot),
    .offer_bursts       (offer_bursts),
    .offer_rejected     (offer_rejected),
    .offer_duplicate    (offer_duplicate),
    .offer_dropped      (offer_dropped),
    .offer_config       (offer_config),
    .list_release       (list_release)
  );

  descriptor_bank u_descriptor_bank (
    .clk           (clk),
    .rst_n         (rst_n_clk),
    .read_valid    (desc_read_valid),
    .read_address  (desc_read_address),
    .read_data     (desc_read_data),
    .write_valid   (desc_write_valid),
    .write_address (desc_write_address),
    .write_data    (desc_write_data),
    .write_grant   (desc_write_grant)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  sweep_t         sweep;
  sweep_t         sweep_next;
  logic           sweep_start;
  sweep_step_t    step;
  lane_load_t     lane_load;
  logic           window_start;
  logic           window_record_valid;
  window_record_t window_record;
  logic           datapath_busy;
  logic           symbol_busy;

  sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                 (clk),
    .rst_n               (rst_n_clk),
    .grid_restart        (grid_restart),
    .window_due          (window_due),
    .offer_valid         (offer_valid),
    .offer_window        (offer_window),
    .offer_bank_first    (offer_bank_first),
    .offer_bank_second   (offer_bank_second),
    .offer_list          (offer_list),
    .offer_slot          (offer_slot),
    .offer_bursts        (offer_bursts),
    .offer_rejected      (offer_rejected),
    .offer_duplicate     (offer_duplicate),
    .offer_dropped       (offer_dropped),
    .offer_config        (offer_config),
    .list_release        (list_release),
    .read_valid          (desc_read_valid),
    .read_address        (desc_read_address),
    .read_data           (desc_read_data),
    .sweep               (sweep),
    .sweep_next          (sweep_next),
    .sweep_start         (sweep_start),
    .step                (step),
    .lane_load           (lane_load),
    .window_start        (window_start),
    .window_record_valid (window_record_valid),
    .window_record       (window_record),
    .datapath_busy       (datapath_busy),
    .symbol_busy         (symbol_busy)
  );

  // ==========================================================================
  // Datapath and symbol path
  // ==========================================================================

  logic          [LANES-1:0] result_request;
  lane_result_t  [LANES-1:0] result_head;
  logic          [LANES-1:0] result_grant;
  logic          [LANES-1:0] feed_request_valid;
  feed_request_t [LANES-1:0] feed_request;
  logic          [LANES-1:0] feed_grant;
  logic          [LANES-1:0] feed_valid;
  feed_data_t                feed_data;

  datapath #(
    .LANES (LANES)
  ) u_datapath (
    .clk                (clk),
    .rst_n              (rst_n_clk),
    .scan_en            (scan_en),
    .sweep              (sweep),
    .sweep_next         (sweep_next),
    .sweep_start        (sweep_start),
    .step               (step),
    .lane_load          (lane_load),
    .busy               (datapath_busy),
    .sample_write       (sample_write),
    .result_request     (result_request),
    .result_head        (result_head),
    .result_grant       (result_grant),
    .feed_request_valid (feed_request_valid),
    .feed_request       (feed_request),
    .feed_grant         (feed_grant),
    .feed_valid         (feed_valid),
    .feed_data          (feed_data)
  );

  symbol_path #(
    .LANES (LANES)
  ) u_symbol_path (
    .clk                 (clk),
    .rst_n               (rst_n_clk),
    .scan_en             (scan_en),
    .sweep               (sweep),
    .sweep_start         (sweep_start),
    .window_start        (window_start),
    .window_record_valid (window_record_valid),
    .window_record       (window_record),
    .busy                (symbol_busy),
    .result_request      (result_request),
    .result_head         (result_head),
    .result_grant        (result_grant),
    .feed_request_valid  (feed_request_valid),
    .feed_request        (feed_request),
    .feed_grant          (feed_grant),
    .feed_valid          (feed_valid),
    .feed_data           (feed_data),
    .sym_valid           (sym_valid),
    .sym_ready           (sym_ready),
    .sym_data            (sym_data)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  logic [7:0] unused_scan_in;

  // chains are stitched after synthesis
  assign scan_out       = 8'd0;
  assign unused_scan_in = scan_in;

endmodule
