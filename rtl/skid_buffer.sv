// ============================================================================
// skid_buffer.sv : two-entry pin buffer with registered ready
// ============================================================================

module skid_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,

  // pins
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // head
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic [WIDTH-1:0] entry_data [2];
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             push;

  assign push       = in_valid & in_ready;
  assign count_next = count + {1'b0, push} - {1'b0, out_pop};
  assign out_valid  = (count != 2'd0);
  assign out_data   = entry_data[read_pointer];

  // The pins load the entry under the write pointer whenever ready is high,
  // valid or not, so the data path from the pins holds no gate that depends
  // on desc_valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_data[0] <= '0;
      entry_data[1] <= '0;
    end else if (in_ready) begin
      entry_data[write_pointer] <= in_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= 2'd0;
      in_ready      <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ out_pop;
      count         <= count_next;
      in_ready      <= (count_next != 2'd2);
    end
  end

endmodule
