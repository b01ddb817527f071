// =============================================================================
// l2_slice.sv : one L2 slice, home of its own sectors
// =============================================================================
module l2_slice
  import nettle_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         enable,           // link reset handshake done

  // crossbar request port, west
  input  logic                         req_valid,
  output logic                         req_ready,
  input  logic [ADDR_BITS-1:0]         req_addr,
  input  logic [OPCODE_BITS-1:0]       req_opcode,
  input  logic [ID_BITS-1:0]           req_id,
  input  logic [BEAT_BITS-1:0]         req_data,
  input  logic [MASK_BITS-1:0]         req_mask,
  input  logic                         req_last,

  // crossbar response port, east
  output logic                         rsp_valid,
  input  logic                         rsp_ready,
  output logic [ID_BITS-1:0]           rsp_id,
  output logic [RSP_OPCODE_BITS-1:0]   rsp_opcode,
  output logic [BEAT_BITS-1:0]         rsp_data,
  output logic                         rsp_last,

  // link requests, out
  output logic                         lnk_req_valid,
  input  logic                         lnk_req_ready,
  output logic [TAG_BITS-1:0]          lnk_req_tag,
  output logic [1:0]                   lnk_req_kind,
  output logic                         lnk_req_copy,
  output logic [SECTOR_BITS-1:0]       lnk_req_addr,

  // link responses, out
  output logic                         lnk_rsp_valid,
  input  logic                         lnk_rsp_ready,
  output logic [TAG_BITS-1:0]          lnk_rsp_tag,
  output logic [1:0]                   lnk_rsp_kind,
  output logic [SECTOR_BITS-1:0]       lnk_rsp_addr,
  output logic [BEAT_BITS-1:0]         lnk_rsp_data,
  output logic                         lnk_rsp_last,

  // link probes, in
  input  logic                         lnk_prb_valid,
  output logic                         lnk_prb_ready,
  input  logic                         lnk_prb_kind,
  input  logic [SECTOR_BITS-1:0]       lnk_prb_addr,

  // link grants, in
  input  logic                         lnk_gnt_valid,
  output logic                         lnk_gnt_ready,
  input  logic [TAG_BITS-1:0]          lnk_gnt_tag,
  input  logic [2:0]                   lnk_gnt_kind,
  input  logic [BEAT_BITS-1:0]         lnk_gnt_data,
  input  logic                         lnk_gnt_last,

  // status to the register file
  output logic                         sweep_done,
  output logic                         evt_request,
  output logic                         evt_stale_grant,
  output logic                         evt_unexpected,

  // scan
  input  logic                         scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

endmodule
