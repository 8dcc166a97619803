// ============================================================================
// lane_loader.sv : descriptor reads into the lanes' shadow registers
// ============================================================================

module lane_loader
  import alytus_pkg::*;
#(
  parameter int LANES = 12
) (
  input  logic        clk,
  input  logic        rst_n,

  // command
  input  logic        start,
  input  logic [1:0]  group,
  input  logic        slot,
  input  logic [6:0]  bursts,

  // descriptor bank, data three cycles after the request
  output logic        read_valid,
  output logic [7:0]  read_address,
  input  logic [61:0] read_data,

  // lanes
  output lane_load_t  lane_load
);

  localparam int         READ_LATENCY = 3;
  localparam logic [3:0] LAST_LANE    = 4'(LANES - 1);

  typedef struct packed {
    logic       valid;
    logic [3:0] lane;
    logic       active;
    logic [5:0] burst;
  } load_tag_t;

  logic       running;
  logic [3:0] lane;
  logic [5:0] entry;
  logic       list_slot;
  logic [6:0] list_bursts;
  load_tag_t  tag_in;
  load_tag_t  tag_out;
  load_tag_t  [READ_LATENCY-1:0] tag;

  // ==========================================================================
  // Read requests
  // ==========================================================================

  assign read_valid   = running;
  assign read_address = {1'b0, list_slot, entry};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      lane        <= 4'd0;
      entry       <= 6'd0;
      list_slot   <= 1'b0;
      list_bursts <= 7'd0;
    end else if (start) begin
      running     <= 1'b1;
      lane        <= 4'd0;
      entry       <= 6'(group * LANES);
      list_slot   <= slot;
      list_bursts <= bursts;
    end else if (running) begin
      running <= (lane != LAST_LANE);
      lane    <= lane + 4'd1;
      entry   <= entry + 6'd1;
    end
  end

  // ==========================================================================
  // Tags aligned with the read data
  // ==========================================================================

  assign tag_in.valid  = running;
  assign tag_in.lane   = lane;
  assign tag_in.active = ({1'b0, entry} < list_bursts);
  assign tag_in.burst  = entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= '0;
    end else begin
      tag <= {tag[READ_LATENCY-2:0], tag_in};
    end
  end

  assign tag_out = tag[READ_LATENCY-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_load <= '0;
    end else begin
      lane_load.valid    <= tag_out.valid;
      lane_load.lane     <= tag_out.lane;
      lane_load.active   <= tag_out.active;
      lane_load.burst    <= tag_out.burst;
      lane_load.offset   <= read_data[61:51];
      lane_load.seed     <= read_data[50:40];
      lane_load.estimate <= read_data[39:0];
    end
  end

endmodule
