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

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // core_rst_sync_n is registered once more in every region that uses it.
  logic core_rst_sync_n;
  logic core_rst_n;
  logic apb_sync_rst_n;

  reset_sync u_reset_sync (
    .clk             (clk),
    .rst_n           (rst_n),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .core_rst_sync_n (core_rst_sync_n),
    .core_rst_n      (core_rst_n),
    .apb_sync_rst_n  (apb_sync_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Slice-side buses
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0]             slice_enable;
  logic [SLICES-1:0]             sweep_done;
  logic [SLICES-1:0]             evt_request;
  logic [SLICES-1:0]             evt_stale_grant;
  logic [SLICES-1:0]             evt_unexpected;

  logic [SLICES-1:0]             slice_lnk_req_valid;
  logic [SLICES-1:0]             slice_lnk_req_ready;
  logic [SLICES*TAG_BITS-1:0]    slice_lnk_req_tag;
  logic [SLICES*2-1:0]           slice_lnk_req_kind;
  logic [SLICES-1:0]             slice_lnk_req_copy;
  logic [SLICES*SECTOR_BITS-1:0] slice_lnk_req_addr;

  logic [SLICES-1:0]             slice_lnk_rsp_valid;
  logic [SLICES-1:0]             slice_lnk_rsp_ready;
  logic [SLICES*TAG_BITS-1:0]    slice_lnk_rsp_tag;
  logic [SLICES*2-1:0]           slice_lnk_rsp_kind;
  logic [SLICES*SECTOR_BITS-1:0] slice_lnk_rsp_addr;
  logic [SLICES*BEAT_BITS-1:0]   slice_lnk_rsp_data;
  logic [SLICES-1:0]             slice_lnk_rsp_last;

  logic [SLICES-1:0]             slice_lnk_prb_valid;
  logic [SLICES-1:0]             slice_lnk_prb_ready;
  logic [SLICES-1:0]             slice_lnk_prb_kind;
  logic [SLICES*SECTOR_BITS-1:0] slice_lnk_prb_addr;

  logic [SLICES-1:0]             slice_lnk_gnt_valid;
  logic [SLICES-1:0]             slice_lnk_gnt_ready;
  logic [SLICES*TAG_BITS-1:0]    slice_lnk_gnt_tag;
  logic [SLICES*3-1:0]           slice_lnk_gnt_kind;
  logic [SLICES*BEAT_BITS-1:0]   slice_lnk_gnt_data;
  logic [SLICES-1:0]             slice_lnk_gnt_last;

  // ---------------------------------------------------------------------------
  // Slices and their port registers
  // ---------------------------------------------------------------------------
  for (genvar k = 0; k < SLICES; k++) begin : gen_slice
    logic                       slice_req_valid;
    logic                       slice_req_ready;
    logic [ADDR_BITS-1:0]       slice_req_addr;
    logic [OPCODE_BITS-1:0]     slice_req_opcode;
    logic [ID_BITS-1:0]         slice_req_id;
    logic [BEAT_BITS-1:0]       slice_req_data;
    logic [MASK_BITS-1:0]       slice_req_mask;
    logic                       slice_req_last;
    logic                       slice_rsp_valid;
    logic                       slice_rsp_ready;
    logic [ID_BITS-1:0]         slice_rsp_id;
    logic [RSP_OPCODE_BITS-1:0] slice_rsp_opcode;
    logic [BEAT_BITS-1:0]       slice_rsp_data;
    logic                       slice_rsp_last;

    port_regs u_port_regs (
      .clk              (clk),
      .rst_sync_n       (core_rst_sync_n),
      .scan_en          (scan_en),
      .enable           (slice_enable[k]),
      .req_valid        (req_valid[k]),
      .req_ready        (req_ready[k]),
      .req_addr         (req_addr[k*ADDR_BITS +: ADDR_BITS]),
      .req_opcode       (req_opcode[k*OPCODE_BITS +: OPCODE_BITS]),
      .req_id           (req_id[k*ID_BITS +: ID_BITS]),
      .req_data         (req_data[k*BEAT_BITS +: BEAT_BITS]),
      .req_mask         (req_mask[k*MASK_BITS +: MASK_BITS]),
      .req_last         (req_last[k]),
      .rsp_valid        (rsp_valid[k]),
      .rsp_ready        (rsp_ready[k]),
      .rsp_id           (rsp_id[k*ID_BITS +: ID_BITS]),
      .rsp_opcode       (rsp_opcode[k*RSP_OPCODE_BITS +: RSP_OPCODE_BITS]),
      .rsp_data         (rsp_data[k*BEAT_BITS +: BEAT_BITS]),
      .rsp_last         (rsp_last[k]),
      .slice_req_valid  (slice_req_valid),
      .slice_req_ready  (slice_req_ready),
      .slice_req_addr   (slice_req_addr),
      .slice_req_opcode (slice_req_opcode),
      .slice_req_id     (slice_req_id),
      .slice_req_data   (slice_req_data),
      .slice_req_mask   (slice_req_mask),
      .slice_req_last   (slice_req_last),
      .slice_rsp_valid  (slice_rsp_valid),
      .slice_rsp_ready  (slice_rsp_ready),
      .slice_rsp_id     (slice_rsp_id),
      .slice_rsp_opcode (slice_rsp_opcode),
      .slice_rsp_data   (slice_rsp_data),
      .slice_rsp_last   (slice_rsp_last)
    );

    logic slice_rst_n;

    local_flop u_slice_reset (
      .clk (clk),
      .d   (core_rst_sync_n),
      .q   (slice_rst_n)
    );

    l2_slice u_slice (
      .clk             (clk),
      .rst_n           (slice_rst_n),
      .enable          (slice_enable[k]),
      .req_valid       (slice_req_valid),
      .req_ready       (slice_req_ready),
      .req_addr        (slice_req_addr),
      .req_opcode      (slice_req_opcode),
      .req_id          (slice_req_id),
      .req_data        (slice_req_data),
      .req_mask        (slice_req_mask),
      .req_last        (slice_req_last),
      .rsp_valid       (slice_rsp_valid),
      .rsp_ready       (slice_rsp_ready),
      .rsp_id          (slice_rsp_id),
      .rsp_opcode      (slice_rsp_opcode),
      .rsp_data        (slice_rsp_data),
      .rsp_last        (slice_rsp_last),
      .lnk_req_valid   (slice_lnk_req_valid[k]),
      .lnk_req_ready   (slice_lnk_req_ready[k]),
      .lnk_req_tag     (slice_lnk_req_tag[k*TAG_BITS +: TAG_BITS]),
      .lnk_req_kind    (slice_lnk_req_kind[k*2 +: 2]),
      .lnk_req_copy    (slice_lnk_req_copy[k]),
      .lnk_req_addr    (slice_lnk_req_addr[k*SECTOR_BITS +: SECTOR_BITS]),
      .lnk_rsp_valid   (slice_lnk_rsp_valid[k]),
      .lnk_rsp_ready   (slice_lnk_rsp_ready[k]),
      .lnk_rsp_tag     (slice_lnk_rsp_tag[k*TAG_BITS +: TAG_BITS]),
      .lnk_rsp_kind    (slice_lnk_rsp_kind[k*2 +: 2]),
      .lnk_rsp_addr    (slice_lnk_rsp_addr[k*SECTOR_BITS +: SECTOR_BITS]),
      .lnk_rsp_data    (slice_lnk_rsp_data[k*BEAT_BITS +: BEAT_BITS]),
      .lnk_rsp_last    (slice_lnk_rsp_last[k]),
      .lnk_prb_valid   (slice_lnk_prb_valid[k]),
      .lnk_prb_ready   (slice_lnk_prb_ready[k]),
      .lnk_prb_kind    (slice_lnk_prb_kind[k]),
      .lnk_prb_addr    (slice_lnk_prb_addr[k*SECTOR_BITS +: SECTOR_BITS]),
      .lnk_gnt_valid   (slice_lnk_gnt_valid[k]),
      .lnk_gnt_ready   (slice_lnk_gnt_ready[k]),
      .lnk_gnt_tag     (slice_lnk_gnt_tag[k*TAG_BITS +: TAG_BITS]),
      .lnk_gnt_kind    (slice_lnk_gnt_kind[k*3 +: 3]),
      .lnk_gnt_data    (slice_lnk_gnt_data[k*BEAT_BITS +: BEAT_BITS]),
      .lnk_gnt_last    (slice_lnk_gnt_last[k]),
      .sweep_done      (sweep_done[k]),
      .evt_request     (evt_request[k]),
      .evt_stale_grant (evt_stale_grant[k]),
      .evt_unexpected  (evt_unexpected[k]),
      .scan_en         (scan_en),
      .scan_in         (scan_in[TOP_SCAN_CHAINS + k*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
      .scan_out        (scan_out[TOP_SCAN_CHAINS + k*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
    );
  end

  // ---------------------------------------------------------------------------
  // Link agent
  // ---------------------------------------------------------------------------
  logic core_ready;
  logic link_unexpected;
  logic link_stale;

  link_agent u_link_agent (
    .clk                 (clk),
    .rst_sync_n          (core_rst_sync_n),
    .scan_en             (scan_en),
    .sweep_done          (sweep_done),
    .slice_enable        (slice_enable),
    .core_ready          (core_ready),
    .link_unexpected     (link_unexpected),
    .link_stale          (link_stale),
    .slice_lnk_req_valid (slice_lnk_req_valid),
    .slice_lnk_req_ready (slice_lnk_req_ready),
    .slice_lnk_req_tag   (slice_lnk_req_tag),
    .slice_lnk_req_kind  (slice_lnk_req_kind),
    .slice_lnk_req_copy  (slice_lnk_req_copy),
    .slice_lnk_req_addr  (slice_lnk_req_addr),
    .slice_lnk_rsp_valid (slice_lnk_rsp_valid),
    .slice_lnk_rsp_ready (slice_lnk_rsp_ready),
    .slice_lnk_rsp_tag   (slice_lnk_rsp_tag),
    .slice_lnk_rsp_kind  (slice_lnk_rsp_kind),
    .slice_lnk_rsp_addr  (slice_lnk_rsp_addr),
    .slice_lnk_rsp_data  (slice_lnk_rsp_data),
    .slice_lnk_rsp_last  (slice_lnk_rsp_last),
    .slice_lnk_prb_valid (slice_lnk_prb_valid),
    .slice_lnk_prb_ready (slice_lnk_prb_ready),
    .slice_lnk_prb_kind  (slice_lnk_prb_kind),
    .slice_lnk_prb_addr  (slice_lnk_prb_addr),
    .slice_lnk_gnt_valid (slice_lnk_gnt_valid),
    .slice_lnk_gnt_ready (slice_lnk_gnt_ready),
    .slice_lnk_gnt_tag   (slice_lnk_gnt_tag),
    .slice_lnk_gnt_kind  (slice_lnk_gnt_kind),
    .slice_lnk_gnt_data  (slice_lnk_gnt_data),
    .slice_lnk_gnt_last  (slice_lnk_gnt_last),
    .lnk_req_valid       (lnk_req_valid),
    .lnk_req_ready       (lnk_req_ready),
    .lnk_req_slice       (lnk_req_slice),
    .lnk_req_tag         (lnk_req_tag),
    .lnk_req_kind        (lnk_req_kind),
    .lnk_req_copy        (lnk_req_copy),
    .lnk_req_addr        (lnk_req_addr),
    .lnk_rsp_valid       (lnk_rsp_valid),
    .lnk_rsp_ready       (lnk_rsp_ready),
    .lnk_rsp_slice       (lnk_rsp_slice),
    .lnk_rsp_tag         (lnk_rsp_tag),
    .lnk_rsp_kind        (lnk_rsp_kind),
    .lnk_rsp_addr        (lnk_rsp_addr),
    .lnk_rsp_data        (lnk_rsp_data),
    .lnk_rsp_last        (lnk_rsp_last),
    .lnk_prb_valid       (lnk_prb_valid),
    .lnk_prb_ready       (lnk_prb_ready),
    .lnk_prb_slice       (lnk_prb_slice),
    .lnk_prb_kind        (lnk_prb_kind),
    .lnk_prb_addr        (lnk_prb_addr),
    .lnk_gnt_valid       (lnk_gnt_valid),
    .lnk_gnt_ready       (lnk_gnt_ready),
    .lnk_gnt_slice       (lnk_gnt_slice),
    .lnk_gnt_tag         (lnk_gnt_tag),
    .lnk_gnt_kind        (lnk_gnt_kind),
    .lnk_gnt_data        (lnk_gnt_data),
    .lnk_gnt_last        (lnk_gnt_last)
  );

  // ---------------------------------------------------------------------------
  // Event counters and APB registers
  // ---------------------------------------------------------------------------
  logic                 count_en;
  logic [31:0]          stale_grants;
  logic [31:0]          unexpected;
  logic [SLICES*32-1:0] requests;

  // The counters read every slice's events and are read from the south, so
  // they have their own distribution flop.
  logic counter_rst_n;

  local_flop u_counter_reset (
    .clk (clk),
    .d   (core_rst_sync_n),
    .q   (counter_rst_n)
  );

  event_counters u_event_counters (
    .clk             (clk),
    .rst_n           (counter_rst_n),
    .scan_en         (scan_en),
    .count_en        (count_en),
    .evt_request     (evt_request),
    .evt_stale_grant (evt_stale_grant),
    .evt_unexpected  (evt_unexpected),
    .link_unexpected (link_unexpected),
    .link_stale      (link_stale),
    .stale_grants    (stale_grants),
    .unexpected      (unexpected),
    .requests        (requests)
  );

  apb_regs u_apb_regs (
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_sync_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .core_ready   (core_ready),
    .count_en     (count_en),
    .stale_grants (stale_grants),
    .unexpected   (unexpected),
    .requests     (requests)
  );

  // ---------------------------------------------------------------------------
  // Top scan chains
  // ---------------------------------------------------------------------------
  // The top's own chains are stitched at scan insertion. Until then their
  // inputs are unread and their outputs are tied low.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_SCAN_CHAINS-1:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in                      = scan_in[TOP_SCAN_CHAINS-1:0];
  assign scan_out[TOP_SCAN_CHAINS-1:0]    = '0;

endmodule
