// ============================================================================
// sample_packer.sv : sample words, bank rotation and half-window events
// ============================================================================

module sample_packer
  import alytus_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          clear,

  // sample FIFO
  input  logic          entry_valid,
  input  logic [32:0]   entry,

  // fill bank
  output sample_write_t sample_write,

  // first sample of a half-window taken
  output logic          half_start,
  output logic [15:0]   half_number,
  output logic          window_ready,
  output logic [1:0]    window_bank_first,
  output logic [1:0]    window_bank_second
);

  logic [15:0] entry_sample;
  logic        entry_first;
  logic [15:0] entry_number;

  logic [1:0]  fill_bank;
  logic        fill_whole;
  logic [10:0] fill_index;
  logic [63:0] fill_word;
  logic        word_valid;
  logic [1:0]  word_bank;
  logic [8:0]  word_address;
  logic        closing_whole;
  logic [1:0]  previous_bank;
  logic        previous_whole;
  logic [1:0]  next_bank;

  assign entry_sample = entry[15:0];
  assign entry_first  = entry[16];
  assign entry_number = entry[32:17];

  // ==========================================================================
  // Half-window tracking
  // ==========================================================================

  // A half is whole when it began with its own first sample and none of its
  // 2,048 samples was lost, so the index has wrapped back to zero.
  assign closing_whole = fill_whole & (fill_index == 11'd0);
  assign next_bank     = (fill_bank == 2'd2) ? 2'd0 : fill_bank + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_bank      <= 2'd0;
      fill_whole     <= 1'b0;
      fill_index     <= 11'd0;
      previous_bank  <= 2'd0;
      previous_whole <= 1'b0;
    end else if (clear) begin
      fill_bank      <= 2'd0;
      fill_whole     <= 1'b0;
      fill_index     <= 11'd0;
      previous_bank  <= 2'd0;
      previous_whole <= 1'b0;
    end else if (entry_valid) begin
      if (entry_first) begin
        previous_bank  <= fill_bank;
        previous_whole <= closing_whole;
        fill_bank      <= next_bank;
        fill_whole     <= 1'b1;
        fill_index     <= 11'd1;
      end else if (fill_whole) begin
        fill_index <= fill_index + 11'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_start         <= 1'b0;
      half_number        <= 16'd0;
      window_ready       <= 1'b0;
      window_bank_first  <= 2'd0;
      window_bank_second <= 2'd0;
    end else if (clear) begin
      half_start         <= 1'b0;
      half_number        <= 16'd0;
      window_ready       <= 1'b0;
      window_bank_first  <= 2'd0;
      window_bank_second <= 2'd0;
    end else begin
      half_start <= entry_valid & entry_first;
      if (entry_valid && entry_first) begin
        half_number        <= entry_number;
        window_ready       <= closing_whole & previous_whole;
        window_bank_first  <= previous_bank;
        window_bank_second <= fill_bank;
      end
    end
  end

  // ==========================================================================
  // Word packing
  // ==========================================================================

  // The word register is the write data itself. A sample taken in the
  // cycle after a write lands only after the bank has sampled the word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_word <= 64'd0;
    end else if (clear) begin
      fill_word <= 64'd0;
    end else if (entry_valid) begin
      case (entry_first ? 2'd0 : fill_index[1:0])
        2'd0:    fill_word[15:0]  <= entry_sample;
        2'd1:    fill_word[31:16] <= entry_sample;
        2'd2:    fill_word[47:32] <= entry_sample;
        default: fill_word[63:48] <= entry_sample;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid   <= 1'b0;
      word_bank    <= 2'd0;
      word_address <= 9'd0;
    end else if (clear) begin
      word_valid   <= 1'b0;
      word_bank    <= 2'd0;
      word_address <= 9'd0;
    end else begin
      word_valid <= entry_valid & ~entry_first & fill_whole & (fill_index[1:0] == 2'd3);
      if (entry_valid) begin
        word_bank    <= fill_bank;
        word_address <= fill_index[10:2];
      end
    end
  end

  assign sample_write.valid   = word_valid;
  assign sample_write.bank    = word_bank;
  assign sample_write.address = word_address;
  assign sample_write.data    = fill_word;

endmodule
