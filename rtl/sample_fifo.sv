// ============================================================================
// sample_fifo.sv : eight-entry Gray-pointer FIFO from smp_clk to clk
// ============================================================================

module sample_fifo #(
  parameter int WIDTH = 33
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_clear,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  logic [WIDTH-1:0] storage [8];

  logic [3:0] write_binary;
  logic [3:0] write_binary_next;
  logic [3:0] write_gray;
  logic [3:0] read_gray_synced;
  logic       full;
  logic       push;

  logic [3:0] read_binary;
  logic [3:0] read_binary_next;
  logic [3:0] read_gray;
  logic [3:0] write_gray_synced;
  logic       empty;

  // ==========================================================================
  // Write side (smp_clk)
  // ==========================================================================

  assign full              = (write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]});
  assign push              = write_valid & ~full;
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= 4'd0;
      write_gray   <= 4'd0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // The entries take no reset, because the read side outlives a write-side
  // reset and an entry cleared under a read would reach clk unsynchronized.
  always_ff @(posedge write_clk) begin
    if (push) begin
      storage[write_binary[2:0]] <= write_data;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_read_pointer_sync
    sync_bit u_sync (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[b]),
      .q     (read_gray_synced[b])
    );
  end

  // ==========================================================================
  // Read side (clk)
  // ==========================================================================

  // smp_rst_n clears the write pointer and, through the grid synchronizer,
  // the read side. A third stage here lets the grid restart reach the read
  // side no later than the cleared pointer does, so a pointer torn by the
  // reset is never read as entries.
  for (genvar b = 0; b < 4; b++) begin : g_write_pointer_sync
    sync_bit #(
      .STAGES (3)
    ) u_sync (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[b]),
      .q     (write_gray_synced[b])
    );
  end

  assign empty            = (read_gray == write_gray_synced);
  assign read_binary_next = read_binary + 4'd1;

  // the entry is read only once the synchronized write pointer shows it
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= 4'd0;
      read_gray   <= 4'd0;
      read_valid  <= 1'b0;
      read_data   <= '0;
    end else if (read_clear) begin
      read_binary <= 4'd0;
      read_gray   <= 4'd0;
      read_valid  <= 1'b0;
      read_data   <= '0;
    end else begin
      read_valid <= ~empty;
      if (!empty) begin
        read_binary <= read_binary_next;
        read_gray   <= read_binary_next ^ (read_binary_next >> 1);
        read_data   <= storage[read_binary[2:0]];
      end
    end
  end

endmodule
