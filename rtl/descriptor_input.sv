// ============================================================================
// descriptor_input.sv : descriptor port, burst lists and configuration
// ============================================================================

module descriptor_input
  import alytus_pkg::*;
#(
  parameter int LANES = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        grid_restart,

  // descriptor port
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [63:0] desc_data,

  // half-window events
  input  logic        half_start,
  input  logic [15:0] half_number,
  input  logic        window_ready,
  input  logic [1:0]  window_bank_first,
  input  logic [1:0]  window_bank_second,

  // descriptor bank
  output logic        write_valid,
  output logic [7:0]  write_address,
  output logic [63:0] write_data,
  input  logic        write_grant,

  // window due, offer and list release
  output logic        window_due,
  output logic        offer_valid,
  output logic [15:0] offer_window,
  output logic [1:0]  offer_bank_first,
  output logic [1:0]  offer_bank_second,
  output logic        offer_list,
  output logic        offer_slot,
  output logic [6:0]  offer_bursts,
  output logic [2:0]  offer_rejected,
  output logic [2:0]  offer_duplicate,
  output logic [5:0]  offer_dropped,
  output config_t     offer_config,
  input  logic [1:0]  list_release
);

  logic        packet_valid;
  logic [63:0] packet_data;
  logic        packet_pop;

  skid_buffer #(
    .WIDTH (64)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (desc_valid),
    .in_ready  (desc_ready),
    .in_data   (desc_data),
    .out_valid (packet_valid),
    .out_data  (packet_data),
    .out_pop   (packet_pop)
  );

  list_manager #(
    .LANES (LANES)
  ) u_lists (
    .clk                (clk),
    .rst_n              (rst_n),
    .grid_restart       (grid_restart),
    .packet_valid       (packet_valid),
    .packet_data        (packet_data),
    .packet_pop         (packet_pop),
    .half_start         (half_start),
    .half_number        (half_number),
    .window_ready       (window_ready),
    .window_bank_first  (window_bank_first),
    .window_bank_second (window_bank_second),
    .write_valid        (write_valid),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_grant        (write_grant),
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

endmodule
