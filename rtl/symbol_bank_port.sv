// ============================================================================
// symbol_bank_port.sv : symbol bank arbiter and read capture
// ============================================================================

module symbol_bank_port
  import alytus_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // symbol processor
  input  logic        write_valid,
  input  logic [8:0]  write_address,
  input  symbol_t     write_symbol,
  input  logic [7:0]  write_byte_enable,

  // lane feed
  input  logic        feed_valid,
  input  logic [8:0]  feed_address,

  // symbol output
  input  logic        output_valid,
  input  logic [8:0]  output_address,
  output logic        output_accept,

  // bank pins
  output logic        bank_enable,
  output logic        bank_write,
  output logic [8:0]  bank_address,
  output logic [63:0] bank_write_data,
  output logic [63:0] bank_write_mask,
  input  logic [63:0] bank_read_data,

  // captured read data
  output logic [63:0] read_data
);

  // Fixed priority
  assign output_accept = output_valid && !write_valid && !feed_valid;
  assign bank_enable   = write_valid || feed_valid || output_valid;
  assign bank_write    = write_valid;

  always_comb begin
    if (write_valid) begin
      bank_address = write_address;
    end else if (feed_valid) begin
      bank_address = feed_address;
    end else begin
      bank_address = output_address;
    end
  end

  // Byte lanes
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_write_data[8*b +: 8] = write_symbol;
      bank_write_mask[8*b +: 8] = {8{write_byte_enable[b]}};
    end
  end

  // Read capture, straight from the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= bank_read_data;
    end
  end

endmodule
