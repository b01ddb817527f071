// =============================================================================
// port_regs.sv : west request and east response registers of one slice
// =============================================================================
module port_regs
  import nettle_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_sync_n,
  input  logic                       scan_en,
  input  logic                       enable,

  // crossbar request pins, west
  input  logic                       req_valid,
  output logic                       req_ready,
  input  logic [ADDR_BITS-1:0]       req_addr,
  input  logic [OPCODE_BITS-1:0]     req_opcode,
  input  logic [ID_BITS-1:0]         req_id,
  input  logic [BEAT_BITS-1:0]       req_data,
  input  logic [MASK_BITS-1:0]       req_mask,
  input  logic                       req_last,

  // crossbar response pins, east
  output logic                       rsp_valid,
  input  logic                       rsp_ready,
  output logic [ID_BITS-1:0]         rsp_id,
  output logic [RSP_OPCODE_BITS-1:0] rsp_opcode,
  output logic [BEAT_BITS-1:0]       rsp_data,
  output logic                       rsp_last,

  // slice request port
  output logic                       slice_req_valid,
  input  logic                       slice_req_ready,
  output logic [ADDR_BITS-1:0]       slice_req_addr,
  output logic [OPCODE_BITS-1:0]     slice_req_opcode,
  output logic [ID_BITS-1:0]         slice_req_id,
  output logic [BEAT_BITS-1:0]       slice_req_data,
  output logic [MASK_BITS-1:0]       slice_req_mask,
  output logic                       slice_req_last,

  // slice response port
  input  logic                       slice_rsp_valid,
  output logic                       slice_rsp_ready,
  input  logic [ID_BITS-1:0]         slice_rsp_id,
  input  logic [RSP_OPCODE_BITS-1:0] slice_rsp_opcode,
  input  logic [BEAT_BITS-1:0]       slice_rsp_data,
  input  logic                       slice_rsp_last
);

  localparam int REQ_WIDTH = ADDR_BITS + OPCODE_BITS + ID_BITS + BEAT_BITS + MASK_BITS + 1;
  localparam int RSP_WIDTH = ID_BITS + RSP_OPCODE_BITS + BEAT_BITS + 1;

  // ---------------------------------------------------------------------------
  // Distribution resets
  // ---------------------------------------------------------------------------
  // The west and east registers stand on opposite sides of the slice, and
  // each side has its own register of the synchronized reset.
  logic request_rst_n;
  logic response_rst_n;

  local_flop u_request_reset (
    .clk (clk),
    .d   (rst_sync_n),
    .q   (request_rst_n)
  );

  local_flop u_response_reset (
    .clk (clk),
    .d   (rst_sync_n),
    .q   (response_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Requests, west pins to slice
  // ---------------------------------------------------------------------------
  // req_ready stays low until the link agent enables the slice.
  slice_sender #(
    .WIDTH (REQ_WIDTH),
    .LANES (1),
    .DEPTH (1)
  ) u_request (
    .clk         (clk),
    .rst_n       (request_rst_n),
    .ready_rst_n (rst_sync_n),
    .scan_en     (scan_en),
    .open        (enable),
    .in_valid    (req_valid),
    .in_ready    (req_ready),
    .in_lane     (1'b1),
    .in_data     ({req_addr, req_opcode, req_id, req_data, req_mask, req_last}),
    .slice_ready (slice_req_ready),
    .slice_valid (slice_req_valid),
    .slice_data  ({slice_req_addr, slice_req_opcode, slice_req_id, slice_req_data, slice_req_mask, slice_req_last})
  );

  // ---------------------------------------------------------------------------
  // Responses, slice to east pins
  // ---------------------------------------------------------------------------
  slice_receiver #(
    .WIDTH (RSP_WIDTH)
  ) u_response (
    .clk         (clk),
    .rst_n       (response_rst_n),
    .scan_en     (scan_en),
    .slice_ready (slice_rsp_ready),
    .slice_valid (slice_rsp_valid),
    .slice_data  ({slice_rsp_id, slice_rsp_opcode, slice_rsp_data, slice_rsp_last}),
    .out_valid   (rsp_valid),
    .out_ready   (rsp_ready),
    .out_data    ({rsp_id, rsp_opcode, rsp_data, rsp_last})
  );

endmodule
