// =============================================================================
// reset_x_tb.sv : four-state reset bench with directed link traffic
// =============================================================================
`timescale 1ns/1ps
module reset_x_tb;
  import nettle_pkg::*;

  // ---------------------------------------------------------------------------
  // Level
  // ---------------------------------------------------------------------------
  // The slice pins use the credit rule: a beat may be offered in cycle t only
  // when ready was high in cycle t-2, and every such beat is taken.
`ifdef LEVEL_SLICE
  localparam int LANES  = 1;
  localparam bit CREDIT = 1'b1;
`else
  localparam int LANES  = SLICES;
  localparam bit CREDIT = 1'b0;
`endif

  localparam int REQUESTS = 7;
  localparam int PROBE_AT = 6;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  reg     clk       = 1'b0;
  reg     apb_clk   = 1'b0;
  reg     rst_n     = 1'b0;
  reg     apb_rst_n = 1'b0;
  integer cycle     = 0;

  always #0.5555 clk = ~clk;
  always #5.0    apb_clk = ~apb_clk;

  // Reset is released between core clock edges, a quarter period after a
  // falling edge.
  initial begin
    #(`RESET_CYCLES * 1.111 + 1.111 / 4);
    rst_n     = 1'b1;
    apb_rst_n = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  wire [LANES-1:0]                 req_valid;
  wire [LANES-1:0]                 req_ready;
  wire [LANES*ADDR_BITS-1:0]       req_addr;
  wire [LANES*OPCODE_BITS-1:0]     req_opcode;
  wire [LANES*ID_BITS-1:0]         req_id;
  wire [LANES*BEAT_BITS-1:0]       req_data;
  wire [LANES*MASK_BITS-1:0]       req_mask;
  wire [LANES-1:0]                 req_last;
  wire [LANES-1:0]                 rsp_valid;
  wire [LANES-1:0]                 rsp_ready = '1;
  wire [LANES*ID_BITS-1:0]         rsp_id;
  wire [LANES*RSP_OPCODE_BITS-1:0] rsp_opcode;
  wire [LANES*BEAT_BITS-1:0]       rsp_data;
  wire [LANES-1:0]                 rsp_last;

  wire                             lnk_req_valid;
  wire                             lnk_req_ready = 1'b1;
  wire [2:0]                       lnk_req_slice;
  wire [TAG_BITS-1:0]              lnk_req_tag;
  wire [1:0]                       lnk_req_kind;
  wire                             lnk_req_copy;
  wire [SECTOR_BITS-1:0]           lnk_req_addr;
  wire                             lnk_rsp_valid;
  wire                             lnk_rsp_ready = 1'b1;
  wire [2:0]                       lnk_rsp_slice;
  wire [TAG_BITS-1:0]              lnk_rsp_tag;
  wire [1:0]                       lnk_rsp_kind;
  wire [SECTOR_BITS-1:0]           lnk_rsp_addr;
  wire [BEAT_BITS-1:0]             lnk_rsp_data;
  wire                             lnk_rsp_last;
  reg                              lnk_prb_valid = 1'b0;
  wire                             lnk_prb_ready;
  reg  [2:0]                       lnk_prb_slice = '0;
  reg                              lnk_prb_kind  = 1'b0;
  reg  [SECTOR_BITS-1:0]           lnk_prb_addr  = '0;
  reg                              lnk_gnt_valid = 1'b0;
  wire                             lnk_gnt_ready;
  reg  [2:0]                       lnk_gnt_slice = '0;
  reg  [TAG_BITS-1:0]              lnk_gnt_tag   = '0;
  reg  [2:0]                       lnk_gnt_kind  = '0;
  reg  [BEAT_BITS-1:0]             lnk_gnt_data  = '0;
  reg                              lnk_gnt_last  = 1'b0;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
`ifdef LEVEL_SLICE
  reg  enable = 1'b0;
  wire sweep_done;

  assign lnk_req_slice = '0;
  assign lnk_rsp_slice = '0;

  l2_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (enable),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_addr        (req_addr),
    .req_opcode      (req_opcode),
    .req_id          (req_id),
    .req_data        (req_data),
    .req_mask        (req_mask),
    .req_last        (req_last),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_id          (rsp_id),
    .rsp_opcode      (rsp_opcode),
    .rsp_data        (rsp_data),
    .rsp_last        (rsp_last),
    .lnk_req_valid   (lnk_req_valid),
    .lnk_req_ready   (lnk_req_ready),
    .lnk_req_tag     (lnk_req_tag),
    .lnk_req_kind    (lnk_req_kind),
    .lnk_req_copy    (lnk_req_copy),
    .lnk_req_addr    (lnk_req_addr),
    .lnk_rsp_valid   (lnk_rsp_valid),
    .lnk_rsp_ready   (lnk_rsp_ready),
    .lnk_rsp_tag     (lnk_rsp_tag),
    .lnk_rsp_kind    (lnk_rsp_kind),
    .lnk_rsp_addr    (lnk_rsp_addr),
    .lnk_rsp_data    (lnk_rsp_data),
    .lnk_rsp_last    (lnk_rsp_last),
    .lnk_prb_valid   (lnk_prb_valid),
    .lnk_prb_ready   (lnk_prb_ready),
    .lnk_prb_kind    (lnk_prb_kind),
    .lnk_prb_addr    (lnk_prb_addr),
    .lnk_gnt_valid   (lnk_gnt_valid),
    .lnk_gnt_ready   (lnk_gnt_ready),
    .lnk_gnt_tag     (lnk_gnt_tag),
    .lnk_gnt_kind    (lnk_gnt_kind),
    .lnk_gnt_data    (lnk_gnt_data),
    .lnk_gnt_last    (lnk_gnt_last),
    .sweep_done      (sweep_done),
    .evt_request     (),
    .evt_stale_grant (),
    .evt_unexpected  (),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        ()
  );

  // Slice handshake: the top raises enable once the sweep is done and the
  // link has answered RESET, which this bench takes as immediate.
  always @(posedge clk) begin
    if (!enable && rst_n && sweep_done === 1'b1) begin
      enable <= 1'b1;
      $display("HANDSHAKE %0d %.3f", cycle, $realtime);
    end
  end
`else
  nettle_l2 dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_addr      (req_addr),
    .req_opcode    (req_opcode),
    .req_id        (req_id),
    .req_data      (req_data),
    .req_mask      (req_mask),
    .req_last      (req_last),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_id        (rsp_id),
    .rsp_opcode    (rsp_opcode),
    .rsp_data      (rsp_data),
    .rsp_last      (rsp_last),
    .lnk_req_valid (lnk_req_valid),
    .lnk_req_ready (lnk_req_ready),
    .lnk_req_slice (lnk_req_slice),
    .lnk_req_tag   (lnk_req_tag),
    .lnk_req_kind  (lnk_req_kind),
    .lnk_req_copy  (lnk_req_copy),
    .lnk_req_addr  (lnk_req_addr),
    .lnk_rsp_valid (lnk_rsp_valid),
    .lnk_rsp_ready (lnk_rsp_ready),
    .lnk_rsp_slice (lnk_rsp_slice),
    .lnk_rsp_tag   (lnk_rsp_tag),
    .lnk_rsp_kind  (lnk_rsp_kind),
    .lnk_rsp_addr  (lnk_rsp_addr),
    .lnk_rsp_data  (lnk_rsp_data),
    .lnk_rsp_last  (lnk_rsp_last),
    .lnk_prb_valid (lnk_prb_valid),
    .lnk_prb_ready (lnk_prb_ready),
    .lnk_prb_slice (lnk_prb_slice),
    .lnk_prb_kind  (lnk_prb_kind),
    .lnk_prb_addr  (lnk_prb_addr),
    .lnk_gnt_valid (lnk_gnt_valid),
    .lnk_gnt_ready (lnk_gnt_ready),
    .lnk_gnt_slice (lnk_gnt_slice),
    .lnk_gnt_tag   (lnk_gnt_tag),
    .lnk_gnt_kind  (lnk_gnt_kind),
    .lnk_gnt_data  (lnk_gnt_data),
    .lnk_gnt_last  (lnk_gnt_last),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     ('0),
    .apb_pwdata    ('0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );
`endif

  // ---------------------------------------------------------------------------
  // Cycle count and control outputs
  // ---------------------------------------------------------------------------
  integer checked = 0;
  integer ended   = 0;

  always @(negedge clk) begin
    cycle = cycle + 1;
    if (cycle >= `CHECK_FROM) begin
      checked = checked + 1;
`include "reset_x_controls.svh"
    end
    if (ended == 0 && complete()) begin
      ended = cycle;
      $display("COMPLETE %0d %.3f", cycle, $realtime);
    end
    if ((ended != 0 && cycle == ended + 20) || cycle == `RESET_CYCLES + `AFTER_CYCLES) begin
      $display("CHECKED %0d", checked);
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Link controller
  // ---------------------------------------------------------------------------
  // Upgrades are answered with S_DATA, O_DATA or O_NODATA (copy 1), RESET with
  // RESET_ACK and each WRITEBACK with WB_ACK, in the order taken. The tag is
  // returned exactly as received, unknown bits included.
  reg     [2:0]          queue_slice [0:63];
  reg     [TAG_BITS-1:0] queue_tag   [0:63];
  reg     [2:0]          queue_kind  [0:63];
  integer                queue_head = 0;
  integer                queue_tail = 0;

  integer grants_owed    [0:LANES-1];
  integer writebacks_owed[0:LANES-1];
  reg     probe_wanted   [0:LANES-1];
  reg     probe_answered [0:LANES-1];
  integer responses      [0:LANES-1];

  initial begin
    for (int k = 0; k < LANES; k++) begin
      grants_owed[k]     = 0;
      writebacks_owed[k] = 0;
      probe_wanted[k]    = 1'b0;
      probe_answered[k]  = 1'b0;
      responses[k]       = 0;
    end
  end

  task push(input [2:0] slice, input [TAG_BITS-1:0] tag, input [2:0] kind);
    begin
      queue_slice[queue_tail % 64] = slice;
      queue_tag[queue_tail % 64]   = tag;
      queue_kind[queue_tail % 64]  = kind;
      queue_tail = queue_tail + 1;
    end
  endtask

  function automatic bit known_slice(input [2:0] slice);
    known_slice = (^slice !== 1'bx) && slice < LANES;
  endfunction

  // messages from the design
  always @(posedge clk) begin
    if (lnk_req_valid === 1'b1) begin
      $display("LINK_REQ %0d kind %b slice %0d tag %b copy %b", cycle, lnk_req_kind, lnk_req_slice, lnk_req_tag,
               lnk_req_copy);
      if (lnk_req_kind === LREQ_RESET) begin
        push(3'd0, '0, LGNT_RESET_ACK);
      end else if (known_slice(lnk_req_slice) && lnk_req_kind === LREQ_UPGRADE_S) begin
        grants_owed[lnk_req_slice] = grants_owed[lnk_req_slice] + 1;
        push(lnk_req_slice, lnk_req_tag, LGNT_S_DATA);
      end else if (known_slice(lnk_req_slice) && lnk_req_kind === LREQ_UPGRADE_O) begin
        grants_owed[lnk_req_slice] = grants_owed[lnk_req_slice] + 1;
        push(lnk_req_slice, lnk_req_tag, lnk_req_copy === 1'b1 ? LGNT_O_NODATA : LGNT_O_DATA);
      end
    end

    if (lnk_rsp_valid === 1'b1 && lnk_rsp_last === 1'b1 && known_slice(lnk_rsp_slice)) begin
      $display("LINK_RSP %0d kind %b slice %0d tag %b", cycle, lnk_rsp_kind, lnk_rsp_slice, lnk_rsp_tag);
      case (lnk_rsp_kind)
        LRSP_PROBE_ACK, LRSP_PROBE_DATA: begin
          probe_answered[lnk_rsp_slice] = 1'b1;
          $display("PROBE_ANSWER %0d slice %0d kind %0d", cycle, lnk_rsp_slice, lnk_rsp_kind);
        end
        LRSP_WRITEBACK: begin
          writebacks_owed[lnk_rsp_slice] = writebacks_owed[lnk_rsp_slice] + 1;
          push(lnk_rsp_slice, lnk_rsp_tag, LGNT_WB_ACK);
        end
        LRSP_GRANT_ACK: grants_owed[lnk_rsp_slice] = grants_owed[lnk_rsp_slice] - 1;
        default: ;
      endcase
    end
  end

  // channel credit, one register stage each
  reg gnt_ready_q = 1'b0;
  reg prb_ready_q = 1'b0;

  always @(posedge clk) begin
    gnt_ready_q <= lnk_gnt_ready;
    prb_ready_q <= lnk_prb_ready;
  end

  // grants
  integer gnt_beats;

  initial begin
    forever begin
      @(posedge clk);
      if (queue_head != queue_tail) begin
        gnt_beats = (queue_kind[queue_head % 64] == LGNT_S_DATA || queue_kind[queue_head % 64] == LGNT_O_DATA) ? 2 : 1;
        for (int beat = 0; beat < gnt_beats; beat++) begin
          if (CREDIT) begin
            while (gnt_ready_q !== 1'b1) @(posedge clk);
          end
          lnk_gnt_valid <= 1'b1;
          lnk_gnt_slice <= queue_slice[queue_head % 64];
          lnk_gnt_tag   <= queue_tag[queue_head % 64];
          lnk_gnt_kind  <= queue_kind[queue_head % 64];
          lnk_gnt_data  <= {4{queue_head[15:0], 8'(beat), 8'hA5}};
          lnk_gnt_last  <= beat == gnt_beats - 1;
          @(posedge clk);
          if (!CREDIT) begin
            while (lnk_gnt_ready !== 1'b1) @(posedge clk);
          end
          lnk_gnt_valid <= 1'b0;
        end
        $display("GRANT %0d kind %0d slice %0d %.3f", cycle, queue_kind[queue_head % 64], queue_slice[queue_head % 64],
                 $realtime);
        if (queue_kind[queue_head % 64] == LGNT_RESET_ACK) begin
          $display("HANDSHAKE %0d %.3f", cycle, $realtime);
        end
        if (queue_kind[queue_head % 64] == LGNT_WB_ACK) begin
          writebacks_owed[queue_slice[queue_head % 64]] = writebacks_owed[queue_slice[queue_head % 64]] - 1;
        end
        queue_head = queue_head + 1;
      end
    end
  end

  // probes, a TO_I to the atomic's sector once its lane is quiet
  initial begin
    forever begin
      @(posedge clk);
      for (int k = 0; k < LANES; k++) begin
        if (probe_wanted[k] === 1'b1) begin
          probe_wanted[k] = 1'b0;
          if (CREDIT) begin
            while (prb_ready_q !== 1'b1) @(posedge clk);
          end
          lnk_prb_valid <= 1'b1;
          lnk_prb_slice <= 3'(k);
          lnk_prb_kind  <= LPRB_TO_I;
          lnk_prb_addr  <= line_address(k, 1) >> 5;
          @(posedge clk);
          if (!CREDIT) begin
            while (lnk_prb_ready !== 1'b1) @(posedge clk);
          end
          lnk_prb_valid <= 1'b0;
          $display("PROBE %0d slice %0d %.3f", cycle, k, $realtime);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Crossbar requests
  // ---------------------------------------------------------------------------
  function automatic [ADDR_BITS-1:0] line_address(input integer lane, input integer line);
    line_address = (ADDR_BITS'(lane) << 30) | (ADDR_BITS'(line) << 19);
  endfunction

  function automatic bit complete();
    complete = 1'b1;
    for (int k = 0; k < LANES; k++) begin
      if (responses[k] < REQUESTS || grants_owed[k] != 0 || writebacks_owed[k] != 0) complete = 1'b0;
    end
  endfunction

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane++) begin : gen_lane
      reg                       valid  = 1'b0;
      reg [ADDR_BITS-1:0]       addr   = '0;
      reg [OPCODE_BITS-1:0]     opcode = '0;
      reg [ID_BITS-1:0]         id     = '0;
      reg [BEAT_BITS-1:0]       data   = '0;
      reg [MASK_BITS-1:0]       mask   = '0;
      reg                       last   = 1'b0;
      reg                       ready_q = 1'b0;

      assign req_valid[lane]                                     = valid;
      assign req_addr[lane*ADDR_BITS +: ADDR_BITS]               = addr;
      assign req_opcode[lane*OPCODE_BITS +: OPCODE_BITS]         = opcode;
      assign req_id[lane*ID_BITS +: ID_BITS]                     = id;
      assign req_data[lane*BEAT_BITS +: BEAT_BITS]               = data;
      assign req_mask[lane*MASK_BITS +: MASK_BITS]               = mask;
      assign req_last[lane]                                      = last;

      always @(posedge clk) begin
        ready_q <= req_ready[lane];
        if (rsp_valid[lane] === 1'b1 && rsp_last[lane] === 1'b1) begin
          responses[lane] = responses[lane] + 1;
          $display("RESPONSE %0d lane %0d opcode %0d id %0d", cycle, lane,
                   rsp_opcode[lane*RSP_OPCODE_BITS +: RSP_OPCODE_BITS], rsp_id[lane*ID_BITS +: ID_BITS]);
        end
      end

      task send(input [ADDR_BITS-1:0] beat_addr, input [OPCODE_BITS-1:0] beat_opcode, input integer number,
                input [BEAT_BITS-1:0] beat_data, input beat_last);
        begin
          if (CREDIT) begin
            while (ready_q !== 1'b1) @(posedge clk);
          end
          valid  <= 1'b1;
          addr   <= beat_addr;
          opcode <= beat_opcode;
          id     <= ID_BITS'(lane * 16 + number);
          data   <= beat_data;
          mask   <= '1;
          last   <= beat_last;
          @(posedge clk);
          if (!CREDIT) begin
            while (req_ready[lane] !== 1'b1) @(posedge clk);
          end
          valid <= 1'b0;
        end
      endtask

      // Each request waits for the previous one's response and for the link
      // to go quiet, so no upgrade meets a grant or probe of its sector.
      task quiet(input integer number);
        begin
          while (responses[lane] < number) @(posedge clk);
          repeat (8) @(posedge clk);
          while (grants_owed[lane] != 0 || writebacks_owed[lane] != 0) @(posedge clk);
        end
      endtask

      // Five lines of set 0: the read of line 0 fills S, its write upgrades
      // with copy 1, the atomic and two writes fill the other three ways in O,
      // and the read of line 4 evicts an owned sector.
      initial begin
        @(posedge clk);
        while (rst_n !== 1'b1) @(posedge clk);
        send(line_address(lane, 0), OP_READ, 0, '0, 1'b1);
        quiet(1);
        send(line_address(lane, 0), OP_WRITE, 1, {4{32'h1111_0000 + 32'(lane)}}, 1'b0);
        send(line_address(lane, 0), OP_WRITE, 1, {4{32'h2222_0000 + 32'(lane)}}, 1'b1);
        quiet(2);
        send(line_address(lane, 1) + 8, {2'b11, AMO_ADD}, 2, 128'd5, 1'b1);
        quiet(3);
        send(line_address(lane, 2), OP_WRITE, 3, {4{32'h3333_0000 + 32'(lane)}}, 1'b0);
        send(line_address(lane, 2), OP_WRITE, 3, {4{32'h4444_0000 + 32'(lane)}}, 1'b1);
        quiet(4);
        send(line_address(lane, 3), OP_WRITE, 4, {4{32'h5555_0000 + 32'(lane)}}, 1'b0);
        send(line_address(lane, 3), OP_WRITE, 4, {4{32'h6666_0000 + 32'(lane)}}, 1'b1);
        quiet(5);
        send(line_address(lane, 4), OP_READ, 5, '0, 1'b1);
        quiet(PROBE_AT);
        probe_wanted[lane] = 1'b1;
        while (probe_answered[lane] !== 1'b1) @(posedge clk);
        send(line_address(lane, 1) + 4, {2'b10, AMO_CAS}, 6, {32'd0, 32'd5, 32'd0, 32'd9}, 1'b1);
        quiet(REQUESTS);
      end
    end
  endgenerate
endmodule
