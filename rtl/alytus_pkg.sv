// ============================================================================
// alytus_pkg.sv : shared widths, formats and unit buses
// ============================================================================

package alytus_pkg;

  // ==========================================================================
  // Number formats
  // ==========================================================================

  typedef struct packed {
    logic signed [7:0] q;
    logic signed [7:0] i;
  } sample_t;

  typedef struct packed {
    logic signed [4:0] q;
    logic signed [4:0] i;
  } estimate_t;

  typedef struct packed {
    logic signed [3:0] q;
    logic signed [3:0] i;
  } symbol_t;

  typedef struct packed {
    logic signed [11:0] q;
    logic signed [11:0] i;
  } residual_t;

  typedef struct packed {
    logic signed [11:0] q;
    logic signed [11:0] i;
  } replica_sample_t;

  typedef struct packed {
    logic signed [15:0] q;
    logic signed [15:0] i;
  } replica_sum_t;

  typedef struct packed {
    logic signed [19:0] q;
    logic signed [19:0] i;
  } despread_t;

  // ==========================================================================
  // Configuration, captured at each window start
  // ==========================================================================

  typedef struct packed {
    logic [4:0] symbol_shift;
    logic [1:0] stages;
    logic [7:0] factor3;
    logic [7:0] factor2;
    logic [7:0] factor1;
    logic [7:0] factor0;
  } config_t;

  // S = 3, f_0 to f_3 = 128, k = 13
  localparam config_t CONFIG_RESET = config_t'({5'd13, 2'd3, 8'd128, 8'd128, 8'd128, 8'd128});

  // ==========================================================================
  // Sequencer to datapath, symbol processor and feed
  // ==========================================================================

  // per-sweep attributes, stable from sweep_start until the sweep is done
  typedef struct packed {
    logic       despread;
    logic [1:0] stage;
    logic [1:0] group;
    logic [1:0] sample_bank_first;
    logic [1:0] sample_bank_second;
    logic       replica_set_first;
    logic       replica_use_first;
    logic       replica_use_second;
    logic [7:0] factor;
    logic [4:0] symbol_shift;
    logic       symbol_half;
  } sweep_t;

  // one sample word address a cycle
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic [9:0] address;
  } sweep_step_t;

  // shadow load of one lane for the next sweep
  typedef struct packed {
    logic            valid;
    logic [3:0]      lane;
    logic            active;
    logic [5:0]      burst;
    logic [10:0]     offset;
    logic [10:0]     seed;
    estimate_t [3:0] estimate;
  } lane_load_t;

  // ==========================================================================
  // Lanes to symbol processor and feed
  // ==========================================================================

  typedef struct packed {
    logic [5:0] burst;
    logic [4:0] symbol;
    estimate_t  estimate;
    symbol_t    prior;
    despread_t  value;
  } lane_result_t;

  typedef struct packed {
    logic [5:0] burst;
    logic [4:0] symbol;
  } feed_request_t;

  typedef struct packed {
    symbol_t newer;
    symbol_t older;
  } feed_data_t;

  // ==========================================================================
  // Sample input to sample banks
  // ==========================================================================

  typedef struct packed {
    logic        valid;
    logic [1:0]  bank;
    logic [8:0]  address;
    logic [63:0] data;
  } sample_write_t;

  // ==========================================================================
  // Sequencer to symbol output, one record per started window
  // ==========================================================================

  typedef struct packed {
    logic [15:0] window;
    logic        half;
    logic        final_bank;
    logic [1:0]  stages;
    logic [6:0]  bursts;
    logic        aborted;
    logic        no_list;
    logic        carry_used;
    logic [2:0]  rejected_lists;
    logic [2:0]  duplicate_lists;
    logic [5:0]  dropped_descriptors;
    logic [15:0] window_cycles;
    logic [10:0] sweep_cycles;
  } window_record_t;

  // ==========================================================================
  // Descriptor packet types, desc_data[63:62]
  // ==========================================================================

  localparam logic [1:0] PACKET_BURST   = 2'b00;
  localparam logic [1:0] PACKET_END     = 2'b01;
  localparam logic [1:0] PACKET_CONFIG  = 2'b10;
  localparam logic [1:0] PACKET_RESTART = 2'b11;

  // ==========================================================================
  // Output word types, sym_data[31:30]
  // ==========================================================================

  localparam logic [1:0] WORD_HEADER = 2'b01;
  localparam logic [1:0] WORD_STATUS = 2'b10;
  localparam logic [1:0] WORD_TIMING = 2'b11;

endpackage
