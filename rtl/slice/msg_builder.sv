// =============================================================================
// msg_builder.sv : outgoing upgrades and link responses
// =============================================================================
module msg_builder
  import nettle_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   epoch,

  // link requests
  output logic                   lnk_req_valid,
  input  logic                   lnk_req_ready,
  output logic [TAG_BITS-1:0]    lnk_req_tag,
  output logic [1:0]             lnk_req_kind,
  output logic                   lnk_req_copy,
  output logic [SECTOR_BITS-1:0] lnk_req_addr,

  // link responses
  output logic                   lnk_rsp_valid,
  input  logic                   lnk_rsp_ready,
  output logic [TAG_BITS-1:0]    lnk_rsp_tag,
  output logic [1:0]             lnk_rsp_kind,
  output logic [SECTOR_BITS-1:0] lnk_rsp_addr,
  output logic [BEAT_BITS-1:0]   lnk_rsp_data,
  output logic                   lnk_rsp_last,

  // upgrade from the tracker
  input  logic                   upg_valid,
  input  logic [SECTOR_BITS-1:0] upg_sector,
  input  logic                   upg_owned,
  input  logic                   upg_copy,
  input  logic [ENTRY_BITS-1:0]  upg_idx,
  output logic                   upg_load,

  // messages from DP1
  input  logic                   msg_a_valid,
  input  logic [1:0]             msg_a_kind,
  input  logic [ENTRY_BITS-1:0]  msg_a_idx,
  input  logic [SECTOR_BITS-1:0] msg_a_addr,
  input  logic [255:0]           msg_a_data,
  input  logic                   msg_b_valid,
  input  logic [ENTRY_BITS-1:0]  msg_b_idx,
  input  logic [SECTOR_BITS-1:0] msg_b_addr,
  input  logic [255:0]           msg_b_data,

  output logic                   lrs_depart
);

  localparam int DEPTH = 4;

  // ===========================================================================
  // Link requests
  // ===========================================================================
  logic req_ready_q;

  assign upg_load = req_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready_q   <= 1'b0;
      lnk_req_valid <= 1'b0;
      lnk_req_tag   <= '0;
      lnk_req_kind  <= '0;
      lnk_req_copy  <= 1'b0;
      lnk_req_addr  <= '0;
    end else begin
      req_ready_q   <= lnk_req_ready;
      lnk_req_valid <= upg_load && upg_valid;
      if (upg_load && upg_valid) begin
        lnk_req_tag  <= {epoch, upg_idx};
        lnk_req_kind <= upg_owned ? LREQ_UPGRADE_O : LREQ_UPGRADE_S;
        lnk_req_copy <= upg_owned && upg_copy;
        lnk_req_addr <= upg_sector;
      end
    end
  end

  // ===========================================================================
  // Link responses: one queue, in order
  // ===========================================================================
  logic rsp_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_ready_q <= 1'b0;
    end else begin
      rsp_ready_q <= lnk_rsp_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------
  logic [1:0]             slot_kind_q [DEPTH];
  logic [TAG_BITS-1:0]    slot_tag_q  [DEPTH];
  logic [SECTOR_BITS-1:0] slot_addr_q [DEPTH];
  logic [255:0]           slot_data   [DEPTH];
  logic [1:0]             wr_q;
  logic [DEPTH-1:0]       rd_hot_q;
  logic [2:0]             count_q;
  logic [1:0]             head_kind_sel;
  logic [TAG_BITS-1:0]    head_tag;
  logic [SECTOR_BITS-1:0] head_addr;
  logic [255:0]           head_data;
  logic                   beat_q;

  logic                   push_a;
  logic                   push_b;
  logic [1:0]             push_b_pos;
  logic [TAG_BITS-1:0]    tag_a;
  logic [1:0]             head_kind;
  logic                   head_two;
  logic                   load;
  logic                   last;

  assign push_a     = msg_a_valid;
  assign push_b     = msg_b_valid;
  assign push_b_pos = push_a ? wr_q + 2'd1 : wr_q;
  assign tag_a      = (msg_a_kind == LRSP_PROBE_ACK || msg_a_kind == LRSP_PROBE_DATA)
                      ? '0 : {epoch, msg_a_idx};

  always_comb begin
    head_kind_sel = '0;
    head_tag      = '0;
    head_addr     = '0;
    head_data     = '0;
    for (int k = 0; k < DEPTH; k++) begin
      head_kind_sel = head_kind_sel | ({2{rd_hot_q[k]}} & slot_kind_q[k]);
      head_tag      = head_tag      | ({TAG_BITS{rd_hot_q[k]}} & slot_tag_q[k]);
      head_addr     = head_addr     | ({SECTOR_BITS{rd_hot_q[k]}} & slot_addr_q[k]);
      head_data     = head_data     | ({256{rd_hot_q[k]}} & slot_data[k]);
    end
  end

  assign head_kind  = head_kind_sel;
  assign head_two   = head_kind == LRSP_PROBE_DATA || head_kind == LRSP_WRITEBACK;
  assign load       = rsp_ready_q && count_q != 3'd0;
  assign last       = !head_two || beat_q;
  assign lrs_depart = load && last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_q     <= '0;
      rd_hot_q <= DEPTH'(1);
      count_q  <= '0;
      beat_q   <= 1'b0;
    end else begin
      wr_q    <= wr_q + 2'(push_a) + 2'(push_b);
      if (lrs_depart) begin
        rd_hot_q <= {rd_hot_q[DEPTH-2:0], rd_hot_q[DEPTH-1]};
      end
      count_q <= count_q + 3'(push_a) + 3'(push_b) - 3'(lrs_depart);
      if (load) begin
        beat_q <= !last;
      end
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_slot
    logic         write_a;
    logic         write_b;
    logic         slot_gclk;
    logic [255:0] data_q;

    assign write_a = push_a && wr_q == 2'(k);
    assign write_b = push_b && push_b_pos == 2'(k);

    always_ff @(posedge clk) begin
      if (write_a || write_b) begin
        slot_kind_q[k] <= write_a ? msg_a_kind : LRSP_WRITEBACK;
        slot_tag_q[k]  <= write_a ? tag_a : {epoch, msg_b_idx};
        slot_addr_q[k] <= write_a ? msg_a_addr : msg_b_addr;
      end
    end

    clock_gate u_cg_data (
      .clk         (clk),
      .enable      (write_a || write_b),
      .test_enable (scan_en),
      .gclk        (slot_gclk)
    );

    always_ff @(posedge slot_gclk) begin
      data_q <= write_a ? msg_a_data : msg_b_data;
    end

    assign slot_data[k] = data_q;
  end

  // ---------------------------------------------------------------------------
  // Port register, one beat a cycle
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lnk_rsp_valid <= 1'b0;
      lnk_rsp_tag   <= '0;
      lnk_rsp_kind  <= '0;
      lnk_rsp_addr  <= '0;
      lnk_rsp_last  <= 1'b0;
    end else begin
      lnk_rsp_valid <= load;
      if (load) begin
        lnk_rsp_tag  <= head_tag;
        lnk_rsp_kind <= head_kind;
        lnk_rsp_addr <= head_addr;
        lnk_rsp_last <= last;
      end
    end
  end

  // The data bits take the free clock with an enable, not a clock gate: a
  // gate's branch put these port registers 175 ps behind the others at the
  // slow corner, against a 55.6 ps window for port registers (run S10).
  always_ff @(posedge clk) begin
    if (load) begin
      lnk_rsp_data <= beat_q ? head_data[255:128] : head_data[127:0];
    end
  end

endmodule
