// ============================================================================
// lane_feed.sv : prior symbol reads for the lanes
// ============================================================================

module lane_feed
  import alytus_pkg::*;
#(
  parameter int LANES = 12
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // requests and grant
  input  logic          [LANES-1:0] grant,
  input  feed_request_t [LANES-1:0] request,

  // sweep settings
  input  logic                      despread,
  input  logic          [1:0]       stage,
  input  logic                      half,

  // symbol banks
  output logic          [1:0]       read_valid,
  output logic          [8:0]       read_address,
  input  logic          [63:0]      bank_data [2],

  // response
  output logic          [LANES-1:0] response_valid,
  output feed_data_t                response
);

  localparam int INDEX_BITS = $clog2(LANES);

  // ==========================================================================
  // Request capture
  // ==========================================================================

  logic [$bits(feed_request_t)-1:0] selected;
  logic [INDEX_BITS-1:0]            selected_lane;
  feed_request_t                    address_request;
  logic                             address_valid;
  logic [INDEX_BITS-1:0]            address_lane;
  logic                             address_newer;
  logic                             address_older;
  logic                             address_newer_bank;

  always_comb begin
    selected      = '0;
    selected_lane = '0;
    for (int l = 0; l < LANES; l++) begin
      selected      = selected | (request[l] & {$bits(feed_request_t){grant[l]}});
      selected_lane = selected_lane | (INDEX_BITS'(l) & {INDEX_BITS{grant[l]}});
    end
  end

  // Stage 0 has no prior symbols, and only a respread from stage 2 on reads
  // the symbols of two stages back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid      <= 1'b0;
      address_request    <= '0;
      address_lane       <= '0;
      address_newer      <= 1'b0;
      address_older      <= 1'b0;
      address_newer_bank <= 1'b0;
    end else begin
      address_valid      <= |grant;
      address_request    <= feed_request_t'(selected);
      address_lane       <= selected_lane;
      address_newer      <= stage != 2'd0;
      address_older      <= !despread && stage[1];
      address_newer_bank <= ~stage[0];
    end
  end

  // ==========================================================================
  // Bank reads
  // ==========================================================================

  assign read_address  = {half, address_request.burst, address_request.symbol[4:3]};
  assign read_valid[0] = address_valid && ((address_newer && !address_newer_bank) || (address_older && address_newer_bank));
  assign read_valid[1] = address_valid && ((address_newer && address_newer_bank) || (address_older && !address_newer_bank));

  // ==========================================================================
  // Wait for the bank
  // ==========================================================================

  logic                  access_valid;
  logic [INDEX_BITS-1:0] access_lane;
  logic [2:0]            access_byte;
  logic                  access_newer;
  logic                  access_older;
  logic                  access_newer_bank;
  logic                  data_valid;
  logic [INDEX_BITS-1:0] data_lane;
  logic [2:0]            data_byte;
  logic                  data_newer;
  logic                  data_older;
  logic                  data_newer_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid      <= 1'b0;
      access_lane       <= '0;
      access_byte       <= '0;
      access_newer      <= 1'b0;
      access_older      <= 1'b0;
      access_newer_bank <= 1'b0;
      data_valid        <= 1'b0;
      data_lane         <= '0;
      data_byte         <= '0;
      data_newer        <= 1'b0;
      data_older        <= 1'b0;
      data_newer_bank   <= 1'b0;
    end else begin
      access_valid      <= address_valid;
      access_lane       <= address_lane;
      access_byte       <= address_request.symbol[2:0];
      access_newer      <= address_newer;
      access_older      <= address_older;
      access_newer_bank <= address_newer_bank;
      data_valid        <= access_valid;
      data_lane         <= access_lane;
      data_byte         <= access_byte;
      data_newer        <= access_newer;
      data_older        <= access_older;
      data_newer_bank   <= access_newer_bank;
    end
  end

  // ==========================================================================
  // Symbol select and response
  // ==========================================================================

  logic [63:0] newer_word;
  logic [63:0] older_word;
  symbol_t     newer_symbol;
  symbol_t     older_symbol;

  assign newer_word   = data_newer_bank ? bank_data[1] : bank_data[0];
  assign older_word   = data_newer_bank ? bank_data[0] : bank_data[1];
  assign newer_symbol = data_newer ? symbol_t'(newer_word[8*data_byte +: 8]) : '0;
  assign older_symbol = data_older ? symbol_t'(older_word[8*data_byte +: 8]) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= '0;
      response       <= '0;
    end else begin
      response_valid <= {{(LANES-1){1'b0}}, data_valid} << data_lane;
      response.newer <= newer_symbol;
      response.older <= older_symbol;
    end
  end

endmodule
