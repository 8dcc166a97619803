// ============================================================================
// descriptor_bank.sv : descriptor SRAM with lane-load priority
// ============================================================================

module descriptor_bank (
  input  logic        clk,
  input  logic        rst_n,

  // lane loads, data three cycles after the request
  input  logic        read_valid,
  input  logic [7:0]  read_address,
  output logic [61:0] read_data,

  // descriptor writes
  input  logic        write_valid,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  output logic        write_grant
);

  logic        launch_enable;
  logic        launch_write;
  logic [7:0]  launch_address;
  logic [63:0] launch_data;
  logic [63:0] macro_data;
  logic [1:0]  unused_type;

  assign write_grant = write_valid & ~read_valid;

  // ==========================================================================
  // Launch registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_enable  <= 1'b0;
      launch_write   <= 1'b0;
      launch_address <= 8'd0;
      launch_data    <= 64'd0;
    end else begin
      launch_enable <= read_valid | write_valid;
      launch_write  <= write_grant;
      if (read_valid) begin
        launch_address <= read_address;
      end else if (write_valid) begin
        launch_address <= write_address;
        launch_data    <= write_data;
      end
    end
  end

  sram_1p_256x64 u_desc (
    .clk        (clk),
    .enable     (launch_enable),
    .write      (launch_write),
    .address    (launch_address),
    .write_data (launch_data),
    .write_mask ({64{1'b1}}),
    .read_data  (macro_data)
  );

  // ==========================================================================
  // Capture register
  // ==========================================================================

  // the packet type of a stored descriptor is always zero
  assign unused_type = macro_data[63:62];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 62'd0;
    end else begin
      read_data <= macro_data[61:0];
    end
  end

endmodule
