// ============================================================================
// group_sums.sv : early and late group sums of one word
// ============================================================================

module group_sums (
  input  logic [3:0][11:0]   terms,
  input  logic [1:0]         last,
  input  logic               split,
  output logic signed [13:0] add,
  output logic signed [13:0] carry
);

  logic signed [11:0] term [4];
  logic signed [13:0] pair_low;
  logic signed [13:0] pair_high;
  logic signed [13:0] total;
  logic signed [13:0] first_three;
  logic signed [13:0] last_three;
  logic signed [13:0] early;
  logic signed [13:0] late;

  for (genvar i = 0; i < 4; i++) begin : gen_term
    assign term[i] = $signed(terms[i]);
  end

  assign pair_low    = 14'(term[0]) + 14'(term[1]);
  assign pair_high   = 14'(term[2]) + 14'(term[3]);
  assign total       = pair_low + pair_high;
  assign first_three = pair_low + 14'(term[2]);
  assign last_three  = pair_high + 14'(term[1]);

  // Samples 0 to last form the early group
  always_comb begin
    case (last)
      2'd0: begin
        early = 14'(term[0]);
        late  = last_three;
      end
      2'd1: begin
        early = pair_low;
        late  = pair_high;
      end
      2'd2: begin
        early = first_three;
        late  = 14'(term[3]);
      end
      default: begin
        early = total;
        late  = 14'sd0;
      end
    endcase
  end

  assign add   = split ? early : total;
  assign carry = late;

endmodule
