// =============================================================================
// nettle_l2.sv : L2 cluster top, eight slices and the link agent
// =============================================================================
module nettle_l2
  import nettle_pkg::*;
(
  // core clock and reset, west
  input  logic                                clk,
  input  logic                                rst_n,

  // crossbar request ports, west (slice k on index k)
  input  logic [SLICES-1:0]                   req_valid,
  output logic [SLICES-1:0]                   req_ready,
  input  logic [SLICES*ADDR_BITS-1:0]         req_addr,
  input  logic [SLICES*OPCODE_BITS-1:0]       req_opcode,
  input  logic [SLICES*ID_BITS-1:0]           req_id,
  input  logic [SLICES*BEAT_BITS-1:0]         req_data,
  input  logic [SLICES*MASK_BITS-1:0]         req_mask,
  input  logic [SLICES-1:0]                   req_last,

  // crossbar response ports, east
  output logic [SLICES-1:0]                   rsp_valid,
  input  logic [SLICES-1:0]                   rsp_ready,
  output logic [SLICES*ID_BITS-1:0]           rsp_id,
  output logic [SLICES*RSP_OPCODE_BITS-1:0]   rsp_opcode,
  output logic [SLICES*BEAT_BITS-1:0]         rsp_data,
  output logic [SLICES-1:0]                   rsp_last,

  // coherent link, north: requests out
  output logic                                lnk_req_valid,
  input  logic                                lnk_req_ready,
  output logic [2:0]                          lnk_req_slice,
  output logic [TAG_BITS-1:0]                 lnk_req_tag,
  output logic [1:0]                          lnk_req_kind,
  output logic                                lnk_req_copy,
  output logic [SECTOR_BITS-1:0]              lnk_req_addr,

  // coherent link: responses out
  output logic                                lnk_rsp_valid,
  input  logic                                lnk_rsp_ready,
  output logic [2:0]                          lnk_rsp_slice,
  output logic [TAG_BITS-1:0]                 lnk_rsp_tag,
  output logic [1:0]                          lnk_rsp_kind,
  output logic [SECTOR_BITS-1:0]              lnk_rsp_addr,
  output logic [BEAT_BITS-1:0]                lnk_rsp_data,
  output logic                                lnk_rsp_last,

  // coherent link: probes in
  input  logic                                lnk_prb_valid,
  output logic                                lnk_prb_ready,
  input  logic [2:0]                          lnk_prb_slice,
  input  logic                                lnk_prb_kind,
  input  logic [SECTOR_BITS-1:0]              lnk_prb_addr,

  // coherent link: grants in
  input  logic                                lnk_gnt_valid,
  output logic                                lnk_gnt_ready,
  input  logic [2:0]                          lnk_gnt_slice,
  input  logic [TAG_BITS-1:0]                 lnk_gnt_tag,
  input  logic [2:0]                          lnk_gnt_kind,
  input  logic [BEAT_BITS-1:0]                lnk_gnt_data,
  input  logic                                lnk_gnt_last,

  // APB3, south
  input  logic                                apb_clk,
  input  logic                                apb_rst_n,
  input  logic                                apb_psel,
  input  logic                                apb_penable,
  input  logic                                apb_pwrite,
  input  logic [11:0]                         apb_paddr,
  input  logic [31:0]                         apb_pwdata,
  output logic [31:0]                         apb_prdata,
  output logic                                apb_pready,
  output logic                                apb_pslverr,

  // scan, south
  input  logic                                scan_en,
  input  logic [SCAN_CHAINS-1:0]              scan_in,
  output logic [SCAN_CHAINS-1:0]              scan_out
);

endmodule
