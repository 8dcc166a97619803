// ============================================================================
// sample_input.sv : sample capture, clock crossing and packing
// ============================================================================

module sample_input
  import alytus_pkg::*;
(
  // smp_clk domain
  input  logic          smp_clk,
  input  logic          smp_rst_n,
  input  logic          fifo_write_rst_n,
  input  logic          smp_valid,
  input  logic [15:0]   smp_data,

  // clk domain
  input  logic          clk,
  input  logic          rst_n,
  input  logic          grid_restart,
  output sample_write_t sample_write,
  output logic          half_start,
  output logic [15:0]   half_number,
  output logic          window_ready,
  output logic [1:0]    window_bank_first,
  output logic [1:0]    window_bank_second
);

  logic        captured_valid;
  logic [32:0] captured_entry;
  logic        crossed_valid;
  logic [32:0] crossed_entry;

  sample_capture u_capture (
    .smp_clk     (smp_clk),
    .smp_rst_n   (smp_rst_n),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .entry_valid (captured_valid),
    .entry       (captured_entry)
  );

  sample_fifo #(
    .WIDTH (33)
  ) u_fifo (
    .write_clk   (smp_clk),
    .write_rst_n (fifo_write_rst_n),
    .write_valid (captured_valid),
    .write_data  (captured_entry),
    .read_clk    (clk),
    .read_rst_n  (rst_n),
    .read_clear  (grid_restart),
    .read_valid  (crossed_valid),
    .read_data   (crossed_entry)
  );

  sample_packer u_packer (
    .clk                (clk),
    .rst_n              (rst_n),
    .clear              (grid_restart),
    .entry_valid        (crossed_valid),
    .entry              (crossed_entry),
    .sample_write       (sample_write),
    .half_start         (half_start),
    .half_number        (half_number),
    .window_ready       (window_ready),
    .window_bank_first  (window_bank_first),
    .window_bank_second (window_bank_second)
  );

endmodule
