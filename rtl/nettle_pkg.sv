// =============================================================================
// nettle_pkg.sv : shared sizes, opcodes and message codes
// =============================================================================
package nettle_pkg;

  // ---------------------------------------------------------------------------
  // Cluster sizes
  // ---------------------------------------------------------------------------
  localparam int SLICES          = 8;
  localparam int TRACKER_ENTRIES = 24;
  localparam int WB_ENTRIES      = 4;                 // one a bank
  localparam int REQ_ENTRIES     = TRACKER_ENTRIES - WB_ENTRIES;
  localparam int ENTRY_BITS      = 5;
  localparam int TAG_BITS        = ENTRY_BITS + 1;    // entry index and epoch
  localparam int ADDR_BITS       = 40;
  localparam int SECTOR_BITS     = ADDR_BITS - 5;     // sector address, addr[39:5]
  localparam int ID_BITS         = 10;
  localparam int BEAT_BITS       = 128;
  localparam int MASK_BITS       = 16;
  localparam int SETS            = 64;
  localparam int WAYS            = 4;

  // ---------------------------------------------------------------------------
  // Scan chains
  // ---------------------------------------------------------------------------
  localparam int SLICE_SCAN_CHAINS = 45;
  localparam int TOP_SCAN_CHAINS   = 60;
  localparam int SCAN_CHAINS       = TOP_SCAN_CHAINS + SLICES * SLICE_SCAN_CHAINS;

  // ---------------------------------------------------------------------------
  // Request opcodes (req_opcode[5:0])
  // ---------------------------------------------------------------------------
  localparam int OPCODE_BITS = 6;

  localparam logic [5:0] OP_READ  = 6'h00;
  localparam logic [5:0] OP_WRITE = 6'h01;

  // atomics: bit 5 set, bit 4 selects 64-bit width, bits 3:0 the function
  localparam logic [3:0] AMO_ADD  = 4'h0;
  localparam logic [3:0] AMO_SMIN = 4'h1;
  localparam logic [3:0] AMO_SMAX = 4'h2;
  localparam logic [3:0] AMO_UMIN = 4'h3;
  localparam logic [3:0] AMO_UMAX = 4'h4;
  localparam logic [3:0] AMO_AND  = 4'h5;
  localparam logic [3:0] AMO_OR   = 4'h6;
  localparam logic [3:0] AMO_XOR  = 4'h7;
  localparam logic [3:0] AMO_EXCH = 4'h8;
  localparam logic [3:0] AMO_CAS  = 4'h9;
  localparam logic [3:0] AMO_FADD = 4'hA;             // FP32 only

  // ---------------------------------------------------------------------------
  // Response opcodes (rsp_opcode[1:0])
  // ---------------------------------------------------------------------------
  localparam int RSP_OPCODE_BITS = 2;

  localparam logic [1:0] RSP_READ   = 2'd0;           // two beats of sector data
  localparam logic [1:0] RSP_WRITE  = 2'd1;           // one beat, data zero
  localparam logic [1:0] RSP_ATOMIC = 2'd2;           // one beat, old value in data[63:0]
  localparam logic [1:0] RSP_ERROR  = 2'd3;           // one beat, request not performed

  // ---------------------------------------------------------------------------
  // Link request channel, out (lnk_req_kind[1:0])
  // ---------------------------------------------------------------------------
  localparam logic [1:0] LREQ_UPGRADE_S = 2'd0;       // read miss, wants S with data
  localparam logic [1:0] LREQ_UPGRADE_O = 2'd1;       // write or atomic, wants O
  localparam logic [1:0] LREQ_RESET     = 2'd2;       // cluster reset handshake

  // ---------------------------------------------------------------------------
  // Link response channel, out (lnk_rsp_kind[1:0])
  // ---------------------------------------------------------------------------
  localparam logic [1:0] LRSP_PROBE_ACK  = 2'd0;      // one beat, no data
  localparam logic [1:0] LRSP_PROBE_DATA = 2'd1;      // two beats, owned data forwarded
  localparam logic [1:0] LRSP_WRITEBACK  = 2'd2;      // two beats, evicted owned sector
  localparam logic [1:0] LRSP_GRANT_ACK  = 2'd3;      // one beat, no data

  // ---------------------------------------------------------------------------
  // Probe channel, in (lnk_prb_kind)
  // ---------------------------------------------------------------------------
  localparam logic LPRB_TO_S = 1'b0;
  localparam logic LPRB_TO_I = 1'b1;

  // ---------------------------------------------------------------------------
  // Grant channel, in (lnk_gnt_kind[2:0])
  // ---------------------------------------------------------------------------
  localparam logic [2:0] LGNT_S_DATA    = 3'd0;       // two beats
  localparam logic [2:0] LGNT_O_DATA    = 3'd1;       // two beats
  localparam logic [2:0] LGNT_O_NODATA  = 3'd2;       // one beat
  localparam logic [2:0] LGNT_WB_ACK    = 3'd3;       // one beat
  localparam logic [2:0] LGNT_RESET_ACK = 3'd4;       // one beat, cluster reset handshake done

  // ---------------------------------------------------------------------------
  // Sector states in the tag word
  // ---------------------------------------------------------------------------
  localparam logic [1:0] SEC_I = 2'd0;
  localparam logic [1:0] SEC_S = 2'd1;
  localparam logic [1:0] SEC_O = 2'd2;
  localparam logic [1:0] SEC_P = 2'd3;

endpackage
