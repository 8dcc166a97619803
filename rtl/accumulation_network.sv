// ============================================================================
// accumulation_network.sv : replica adder trees and replica-sum updates
// ============================================================================

module accumulation_network
  import alytus_pkg::*;
#(
  parameter int LANES = 12
) (
  input  logic                         clk,
  input  logic                         rst_n,
  output logic                         clock_enable,
  output logic                         busy,

  /* verilator lint_off UNUSEDSIGNAL */
  input  sweep_t                       sweep,
  input  sweep_t                       sweep_next,
  /* verilator lint_on UNUSEDSIGNAL */

  // word tag from the residual unit, a cycle ahead of the lanes' tag
  input  logic                         tag_valid,
  input  logic [9:0]                   tag_address,

  // lane replicas in one's complement, each with its negate flag
  input  logic [LANES-1:0][3:0][10:0]  replica_i,
  input  logic [LANES-1:0][3:0][10:0]  replica_q,
  input  logic [LANES-1:0][3:0]        replica_negate_i,
  input  logic [LANES-1:0][3:0]        replica_negate_q,

  // replica-sum banks
  output logic [7:0]                   read,
  output logic [8:0]                   read_address,
  output logic                         capture,
  input  replica_sum_t [7:0]           captured,
  output logic [7:0]                   write,
  output logic [8:0]                   write_address,
  output replica_sum_t [3:0]           write_data
);

  // ==========================================================================
  // Word pipeline
  // ==========================================================================

  // Stage 2 reads the old sum on port B, stage 4 adds it to the tree output,
  // and the sum is written on port A three cycles after its read
  localparam int READ_STAGE    = 2;
  localparam int CAPTURE_STAGE = 3;
  localparam int ADD_STAGE     = 4;

  logic [ADD_STAGE:0]      pipe_valid;
  logic [9:0]              pipe_word [ADD_STAGE + 1];
  logic [ADD_STAGE-1:0]    pipe_set;
  logic [ADD_STAGE-1:0]    pipe_use;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[ADD_STAGE - 1:0], tag_valid & ~sweep.despread};
    end
  end

  always_ff @(posedge clk) begin
    pipe_word[0] <= tag_address;
    for (int s = 1; s <= ADD_STAGE; s++) begin
      pipe_word[s] <= pipe_word[s - 1];
    end
  end

  for (genvar s = 0; s < ADD_STAGE; s++) begin : gen_half
    assign pipe_set[s] = pipe_word[s][9] ^ sweep.replica_set_first;
    assign pipe_use[s] = pipe_word[s][9] ? sweep.replica_use_second : sweep.replica_use_first;
  end

  // ==========================================================================
  // Old sums
  // ==========================================================================

  for (genvar b = 0; b < 8; b++) begin : gen_read
    assign read[b] = pipe_valid[READ_STAGE] & pipe_use[READ_STAGE] & (pipe_set[READ_STAGE] == (b >= 4));
  end

  assign read_address = pipe_word[READ_STAGE][8:0];
  assign capture      = pipe_valid[CAPTURE_STAGE] & pipe_use[CAPTURE_STAGE];

  // ==========================================================================
  // Trees and new sums
  // ==========================================================================

  logic               write_valid;
  logic               write_set;
  logic [8:0]         write_word;
  replica_sum_t [3:0] write_data_next;

  for (genvar k = 0; k < 4; k++) begin : gen_position
    logic [LANES-1:0][10:0] values_i;
    logic [LANES-1:0][10:0] values_q;
    logic [LANES-1:0]       carries_i;
    logic [LANES-1:0]       carries_q;
    logic [15:0]            tree_i;
    logic [15:0]            tree_q;
    replica_sum_t           old_sum;

    logic                   add_use;
    logic                   add_set;

    // Each position registers its own add-stage selects from stage
    // ADD_STAGE-1 and the next edge's sweep fields, because the sweep register
    // in the sequencer is too far away to drive all 128 old-sum bits in one
    // cycle. Keep stops synthesis from merging the four copies. A sweep change
    // while the network clock is stopped is missed, which is harmless: the
    // clock stops only with the pipeline empty, and the edge that moves the
    // next word into the add stage loads the copies again.
    (* keep *)
    always_ff @(posedge clk) begin
      add_use <= pipe_word[ADD_STAGE - 1][9] ? sweep_next.replica_use_second : sweep_next.replica_use_first;
      add_set <= pipe_word[ADD_STAGE - 1][9] ^ sweep_next.replica_set_first;
    end

    for (genvar l = 0; l < LANES; l++) begin : gen_lane
      assign values_i[l]  = replica_i[l][k];
      assign values_q[l]  = replica_q[l][k];
      assign carries_i[l] = replica_negate_i[l][k];
      assign carries_q[l] = replica_negate_q[l][k];
    end

    adder_tree #(
      .INPUTS      (LANES),
      .INPUT_WIDTH (11),
      .SUM_WIDTH   (16)
    ) u_tree_i (
      .clk     (clk),
      .values  (values_i),
      .carries (carries_i),
      .sum     (tree_i)
    );

    adder_tree #(
      .INPUTS      (LANES),
      .INPUT_WIDTH (11),
      .SUM_WIDTH   (16)
    ) u_tree_q (
      .clk     (clk),
      .values  (values_q),
      .carries (carries_q),
      .sum     (tree_q)
    );

    assign old_sum              = add_use ? captured[{add_set, 2'(k)}] : '0;
    assign write_data_next[k].i = old_sum.i + tree_i;
    assign write_data_next[k].q = old_sum.q + tree_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= pipe_valid[ADD_STAGE];
    end
  end

  always_ff @(posedge clk) begin
    write_set  <= gen_position[0].add_set;
    write_word <= pipe_word[ADD_STAGE][8:0];
    write_data <= write_data_next;
  end

  for (genvar b = 0; b < 8; b++) begin : gen_write
    assign write[b] = write_valid & (write_set == (b >= 4));
  end

  assign write_address = write_word;

  // ==========================================================================
  // Activity
  // ==========================================================================

  assign busy         = (|pipe_valid) | write_valid;
  assign clock_enable = (tag_valid & ~sweep.despread) | busy;

endmodule
