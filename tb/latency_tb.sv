// =============================================================================
// latency_tb.sv : link agent and counter latency measurement
// =============================================================================
`timescale 1ns/1ps
module latency_tb;
  import nettle_pkg::*;
  import nettle_tb_pkg::*;

  // ===========================================================================
  // Expected figures
  // ===========================================================================
  // Every latency is counted in clk edges, from the edge that samples the
  // first event to the edge that samples the second.
  localparam int HOLDER_CYCLES          = 3;
  localparam int LONE_CYCLES            = 7;
  localparam int POLL_WAIT_CYCLES       = 3;
  localparam int PROBE_CYCLES           = 2;
  localparam int GRANT_CYCLES           = 2;
  localparam int SWEEP_CYCLES           = 68;
  localparam int RESET_MESSAGE_CYCLES   = 3;
  localparam int GRANT_OPEN_CYCLES      = 3;
  localparam int RESET_TOTAL_CYCLES     = 77;
  localparam int ENABLE_CYCLES          = 2;
  localparam int WEST_READY_CYCLES      = 3;
  localparam int REQUEST_COUNT_CYCLES   = 3;
  localparam int ERROR_COUNT_CYCLES     = 4;
  localparam int LINK_STALE_CYCLES      = 6;
  localparam int LINK_UNEXPECTED_CYCLES = 6;

  localparam logic [11:0] REG_STALE_GRANTS = 12'h010;
  localparam logic [11:0] REG_UNEXPECTED   = 12'h014;
  localparam logic [11:0] REG_REQUESTS     = 12'h040;

  // ===========================================================================
  // Clocks
  // ===========================================================================
  logic clk;
  logic apb_clk;
  logic rst_n;
  logic apb_rst_n;

  initial begin
    clk = 1'b0;
    forever #0.5555 clk = ~clk;
  end

  initial begin
    apb_clk = 1'b0;
    #3.7;
    forever #5.0 apb_clk = ~apb_clk;
  end

  // ===========================================================================
  // Design
  // ===========================================================================
  logic [SLICES-1:0]                 req_valid;
  logic [SLICES-1:0]                 req_ready;
  logic [SLICES*ADDR_BITS-1:0]       req_addr;
  logic [SLICES*OPCODE_BITS-1:0]     req_opcode;
  logic [SLICES*ID_BITS-1:0]         req_id;
  logic [SLICES*BEAT_BITS-1:0]       req_data;
  logic [SLICES*MASK_BITS-1:0]       req_mask;
  logic [SLICES-1:0]                 req_last;
  logic [SLICES-1:0]                 rsp_valid;
  logic [SLICES-1:0]                 rsp_ready;
  logic [SLICES*ID_BITS-1:0]         rsp_id;
  logic [SLICES*RSP_OPCODE_BITS-1:0] rsp_opcode;
  logic [SLICES*BEAT_BITS-1:0]       rsp_data;
  logic [SLICES-1:0]                 rsp_last;

  logic                              lnk_req_valid;
  logic                              lnk_req_ready;
  logic [2:0]                        lnk_req_slice;
  logic [TAG_BITS-1:0]               lnk_req_tag;
  logic [1:0]                        lnk_req_kind;
  logic                              lnk_req_copy;
  logic [SECTOR_BITS-1:0]            lnk_req_addr;
  logic                              lnk_rsp_valid;
  logic                              lnk_rsp_ready;
  logic [2:0]                        lnk_rsp_slice;
  logic [TAG_BITS-1:0]               lnk_rsp_tag;
  logic [1:0]                        lnk_rsp_kind;
  logic [SECTOR_BITS-1:0]            lnk_rsp_addr;
  logic [BEAT_BITS-1:0]              lnk_rsp_data;
  logic                              lnk_rsp_last;
  logic                              lnk_prb_valid;
  logic                              lnk_prb_ready;
  logic [2:0]                        lnk_prb_slice;
  logic                              lnk_prb_kind;
  logic [SECTOR_BITS-1:0]            lnk_prb_addr;
  logic                              lnk_gnt_valid;
  logic                              lnk_gnt_ready;
  logic [2:0]                        lnk_gnt_slice;
  logic [TAG_BITS-1:0]               lnk_gnt_tag;
  logic [2:0]                        lnk_gnt_kind;
  logic [BEAT_BITS-1:0]              lnk_gnt_data;
  logic                              lnk_gnt_last;

  logic                              apb_psel;
  logic                              apb_penable;
  logic                              apb_pwrite;
  logic [11:0]                       apb_paddr;
  logic [31:0]                       apb_pwdata;
  logic [31:0]                       apb_prdata;
  logic                              apb_pready;
  logic                              apb_pslverr;

  logic [SCAN_CHAINS-1:0]            scan_out;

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
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  apb_master apb (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // ===========================================================================
  // Probed slice pins and merger state
  // ===========================================================================
  logic [SLICES-1:0]    pin_req_valid;
  logic [SLICES-1:0]    pin_rsp_valid;
  logic [SLICES-1:0]    pin_rsp_last;
  logic [SLICES-1:0]    pin_evt_request;
  logic [SLICES-1:0]    pin_evt_stale;
  logic [SLICES-1:0]    pin_evt_unexpected;
  logic [SLICES-1:0]    upgrade_waiting;
  logic [SLICES-1:0]    upgrade_loaded;
  logic [SLICES-1:0]    response_queued;
  logic [SLICES-1:0]    response_loaded;
  logic [TAG_BITS-1:0]  pin_req_tag [SLICES];

  for (genvar k = 0; k < SLICES; k++) begin : gen_pins
    assign pin_req_valid[k]      = dut.gen_slice[k].u_slice.lnk_req_valid;
    assign pin_req_tag[k]        = dut.gen_slice[k].u_slice.lnk_req_tag;
    assign pin_rsp_valid[k]      = dut.gen_slice[k].u_slice.lnk_rsp_valid;
    assign pin_rsp_last[k]       = dut.gen_slice[k].u_slice.lnk_rsp_last;
    assign pin_evt_request[k]    = dut.gen_slice[k].u_slice.evt_request;
    assign pin_evt_stale[k]      = dut.gen_slice[k].u_slice.evt_stale_grant;
    assign pin_evt_unexpected[k] = dut.gen_slice[k].u_slice.evt_unexpected;
    assign upgrade_waiting[k]    = dut.gen_slice[k].u_slice.u_msg_builder.upg_valid;
    assign upgrade_loaded[k]     = dut.gen_slice[k].u_slice.u_msg_builder.upg_valid
                                   && dut.gen_slice[k].u_slice.u_msg_builder.upg_load;
    assign response_queued[k]    = dut.gen_slice[k].u_slice.u_msg_builder.count_q != 3'd0;
    assign response_loaded[k]    = dut.gen_slice[k].u_slice.u_msg_builder.load;
  end

  // A credit given by a holder slot, as opposed to a poll, in each merger.
  function automatic logic [SLICES-1:0] holder_credits(logic valid, logic credit, logic [2:0] slice);
    return (valid && credit) ? (SLICES'(1) << slice) : '0;
  endfunction

  logic [SLICES-1:0] request_holder;
  logic [SLICES-1:0] response_holder;

  assign request_holder  = holder_credits(dut.u_link_agent.u_request.slot_valid[0],
                                          dut.u_link_agent.u_request.slot_credit[0],
                                          dut.u_link_agent.u_request.slot_slice[0]);
  assign response_holder = holder_credits(dut.u_link_agent.u_response.slot_valid[0],
                                          dut.u_link_agent.u_response.slot_credit[0],
                                          dut.u_link_agent.u_response.slot_slice[0]);

  // ===========================================================================
  // Results
  // ===========================================================================
  typedef struct {
    int count;
    int low;
    int high;
  } figure_t;

  figure_t holder_figure;
  figure_t lone_figure;
  figure_t pair_first_figure;
  figure_t pair_second_figure;
  figure_t poll_wait_figure;
  figure_t probe_figure;
  figure_t grant_figure;
  figure_t sweep_figure;
  figure_t reset_message_figure;
  figure_t grant_open_figure;
  figure_t reset_total_figure;
  figure_t enable_figure;
  figure_t core_ready_figure;
  figure_t west_ready_figure;
  figure_t request_count_figure;
  figure_t stale_count_figure;
  figure_t unexpected_count_figure;
  figure_t link_stale_figure;
  figure_t link_unexpected_figure;

  int passed = 0;
  int failed = 0;

  // +lone_cycles=N replaces one expected figure, to show that a wrong figure
  // fails the run.
  int lone_cycles = LONE_CYCLES;

  initial
    void'($value$plusargs("lone_cycles=%d", lone_cycles));

  function automatic void add(ref figure_t figure, input longint value);
    if (figure.count == 0 || value < figure.low)
      figure.low = int'(value);
    if (figure.count == 0 || value > figure.high)
      figure.high = int'(value);
    figure.count++;
  endfunction

  // Both ends of the measured range must match the documented ones, so that
  // a figure that improves is caught as well as one that gets worse.
  function automatic void report(string name, figure_t figure, int low, int high);
    logic ok;
    ok = figure.count > 0 && figure.low == low && figure.high == high;
    if (ok)
      passed++;
    else
      failed++;
    $display("FIGURE %-24s %3d to %3d  (%0d samples, expected %0d to %0d) %s", name, figure.low, figure.high,
             figure.count, low, high, ok ? "pass" : "FAIL");
  endfunction

  // ===========================================================================
  // Monitor
  // ===========================================================================
  longint edge_count = 0;

  // slice pin to north pin
  longint request_sent [SLICES][$];
  logic   request_by_holder [SLICES][$];
  logic   request_alone [SLICES][$];
  longint response_sent [SLICES][$];
  logic   response_by_holder [SLICES][$];
  logic   response_alone [SLICES][$];
  int     response_beat [SLICES][$];
  logic   response_second [SLICES];
  logic [SLICES-1:0] request_holder_history [2];
  logic [SLICES-1:0] response_holder_history [2];
  longint upgrade_since [SLICES];
  longint response_since [SLICES];

  // north pin to slice pin
  longint probe_taken [SLICES][$];
  longint grant_taken [SLICES][$];
  logic   probe_direct [SLICES][$];
  logic   grant_direct [SLICES][$];

  // reset handshake
  longint rst_rise_edge;
  longint sweep_edge;
  longint reset_message_edge;
  longint reset_ack_edge;
  logic   in_handshake;
  logic   seen_sweep;
  logic   seen_enable;
  logic   seen_core_ready;
  logic   seen_west_ready;
  logic   seen_grant_open;
  logic   prompt_answer;
  logic   rst_seen_low;

  // counters
  longint request_event_edge [SLICES][$];
  longint stale_event_edge;
  longint unexpected_event_edge;
  logic   link_stale_pending;
  logic   link_unexpected_pending;
  logic [31:0] requests_before [SLICES];
  logic [31:0] stale_before;
  logic [31:0] unexpected_before;
  int     stale_expected;
  int     unexpected_expected;
  int     requests_expected [SLICES];

  // link traffic
  logic   epoch_of [SLICES];
  logic   epoch_known [SLICES];
  int     upgrades_open [SLICES];
  int     responses_open [SLICES];

  typedef struct {
    logic [2:0]           slice;
    logic [TAG_BITS-1:0]  tag;
    logic [2:0]           kind;
    logic [BEAT_BITS-1:0] data;
    logic                 last;
    longint               not_before;
  } grant_beat_t;

  typedef struct {
    logic [2:0]             slice;
    logic                   kind;
    logic [SECTOR_BITS-1:0] addr;
  } probe_t;

  grant_beat_t grant_queue[$];
  probe_t      probe_queue[$];
  int          answer_delay = 4;

  function automatic logic busy_elsewhere(int slice, logic [SLICES-1:0] valid_now);
    return |(valid_now & ~(SLICES'(1) << slice));
  endfunction

  function automatic int open_elsewhere(int slice, int open [SLICES]);
    int total;
    total = 0;
    for (int k = 0; k < SLICES; k++)
      if (k != slice)
        total += open[k];
    return total;
  endfunction

  function automatic int open_anywhere(int open [SLICES]);
    return open_elsewhere(-1, open);
  endfunction

  initial begin
    for (int k = 0; k < SLICES; k++) begin
      upgrade_since[k]       = -1;
      response_since[k]      = -1;
      requests_expected[k]   = 0;
      epoch_known[k]         = 1'b0;
      upgrades_open[k]       = 0;
      responses_open[k]      = 0;
      response_second[k]     = 1'b0;
    end
    for (int j = 0; j < 2; j++) begin
      request_holder_history[j]  = '0;
      response_holder_history[j] = '0;
    end
    stale_event_edge        = -1;
    unexpected_event_edge   = -1;
    link_stale_pending      = 1'b0;
    link_unexpected_pending = 1'b0;
    stale_expected          = 0;
    unexpected_expected     = 0;
    in_handshake            = 1'b0;
    rst_seen_low            = 1'b0;
  end

  always @(posedge clk) begin
    edge_count++;
    nettle_tb_pkg::cycle = edge_count;

    // -------------------------------------------------------------------------
    // Reset handshake
    // -------------------------------------------------------------------------
    if (!rst_n) begin
      rst_seen_low    = 1'b1;
      in_handshake    = 1'b0;
    end else if (rst_seen_low) begin
      rst_seen_low    = 1'b0;
      rst_rise_edge   = edge_count;
      in_handshake    = 1'b1;
      seen_sweep      = 1'b0;
      seen_enable     = 1'b0;
      seen_core_ready = 1'b0;
      seen_west_ready = 1'b0;
      seen_grant_open = 1'b0;
      reset_message_edge = -1;
      reset_ack_edge     = -1;
    end

    if (in_handshake) begin
      if (!seen_sweep && &dut.sweep_done) begin
        seen_sweep = 1'b1;
        sweep_edge = edge_count;
        add(sweep_figure, sweep_edge - rst_rise_edge);
      end
      if (lnk_req_valid && lnk_req_kind == LREQ_RESET && reset_message_edge < 0) begin
        reset_message_edge = edge_count;
        if (!seen_sweep)
          fail("RESET on the link before every sweep_done");
        else
          add(reset_message_figure, reset_message_edge - sweep_edge);
      end
      if (reset_message_edge >= 0 && !seen_grant_open && lnk_gnt_ready) begin
        seen_grant_open = 1'b1;
        add(grant_open_figure, edge_count - reset_message_edge);
      end
      if (lnk_gnt_valid && lnk_gnt_ready && lnk_gnt_kind == LGNT_RESET_ACK && reset_ack_edge < 0)
        reset_ack_edge = edge_count;
      if (reset_ack_edge < 0 && (|dut.slice_enable || dut.core_ready || |req_ready))
        fail("enable, core_ready or req_ready before RESET_ACK");
      if (reset_ack_edge >= 0) begin
        if (!seen_enable && &dut.slice_enable) begin
          seen_enable = 1'b1;
          add(enable_figure, edge_count - reset_ack_edge);
        end
        if (!seen_core_ready && dut.core_ready) begin
          seen_core_ready = 1'b1;
          add(core_ready_figure, edge_count - reset_ack_edge);
        end
        if (!seen_west_ready && &req_ready) begin
          seen_west_ready = 1'b1;
          add(west_ready_figure, edge_count - reset_ack_edge);
          if (prompt_answer)
            add(reset_total_figure, edge_count - rst_rise_edge);
        end
        if (seen_enable && seen_core_ready && seen_west_ready)
          in_handshake = 1'b0;
      end
    end

    // -------------------------------------------------------------------------
    // Slice pins of the outgoing channels
    // -------------------------------------------------------------------------
    // A beat on a slice pin was allowed by the ready of two cycles before,
    // and is sorted by the kind of slot that gave that ready. A lone beat is
    // one that no other slice's beat accompanies on the same channel.
    for (int k = 0; k < SLICES; k++) begin
      if (upgrade_waiting[k] && upgrade_since[k] < 0)
        upgrade_since[k] = edge_count;
      if (upgrade_loaded[k]) begin
        if (!busy_elsewhere(k, upgrade_waiting) && open_anywhere(upgrades_open) == 0)
          add(poll_wait_figure, edge_count - upgrade_since[k]);
        upgrade_since[k] = -1;
      end
      if (response_queued[k] && response_since[k] < 0)
        response_since[k] = edge_count;
      if (response_loaded[k]) begin
        if (response_since[k] >= 0 && !busy_elsewhere(k, response_queued) && open_anywhere(responses_open) == 0)
          add(poll_wait_figure, edge_count - response_since[k]);
        response_since[k] = -1;
      end

      if (pin_req_valid[k]) begin
        request_sent[k].push_back(edge_count);
        request_by_holder[k].push_back(request_holder_history[1][k]);
        request_alone[k].push_back(!busy_elsewhere(k, pin_req_valid) && open_elsewhere(k, upgrades_open) == 0);
        upgrades_open[k]++;
        epoch_known[k] = 1'b1;
        epoch_of[k]    = pin_req_tag[k][TAG_BITS-1];
      end
      if (pin_rsp_valid[k]) begin
        response_sent[k].push_back(edge_count);
        response_by_holder[k].push_back(response_holder_history[1][k]);
        response_alone[k].push_back(!busy_elsewhere(k, pin_rsp_valid) && open_elsewhere(k, responses_open) == 0);
        response_beat[k].push_back(response_second[k] ? 2 : (pin_rsp_last[k] ? 0 : 1));
        response_second[k] = !pin_rsp_last[k];
        responses_open[k]++;
      end
    end
    request_holder_history[1]  = request_holder_history[0];
    request_holder_history[0]  = request_holder;
    response_holder_history[1] = response_holder_history[0];
    response_holder_history[0] = response_holder;

    // -------------------------------------------------------------------------
    // North pins of the outgoing channels
    // -------------------------------------------------------------------------
    if (lnk_req_valid && lnk_req_ready && lnk_req_kind != LREQ_RESET) begin
      if (request_sent[lnk_req_slice].size() == 0) begin
        fail($sformatf("link request from slice %0d never seen at its pin", lnk_req_slice));
      end else begin
        longint sent;
        logic   holder;
        logic   alone;
        sent   = request_sent[lnk_req_slice].pop_front();
        holder = request_by_holder[lnk_req_slice].pop_front();
        alone  = request_alone[lnk_req_slice].pop_front();
        if (holder)
          add(holder_figure, edge_count - sent);
        else if (alone)
          add(lone_figure, edge_count - sent);
      end
      upgrades_open[lnk_req_slice]--;
      if (lnk_req_kind == LREQ_UPGRADE_S || lnk_req_kind == LREQ_UPGRADE_O) begin
        for (int beat = 0; beat < 2; beat++) begin
          grant_beat_t message;
          message.slice              = lnk_req_slice;
          message.tag                = lnk_req_tag;
          message.kind               = (lnk_req_kind == LREQ_UPGRADE_S) ? LGNT_S_DATA : LGNT_O_DATA;
          message.data               = {2{lnk_req_addr[31:0], 32'(beat)}};
          message.last               = beat[0];
          message.not_before         = edge_count + answer_delay;
          grant_queue.push_back(message);
        end
      end
    end

    if (lnk_rsp_valid && lnk_rsp_ready) begin
      if (response_sent[lnk_rsp_slice].size() == 0) begin
        fail($sformatf("link response from slice %0d never seen at its pin", lnk_rsp_slice));
      end else begin
        longint sent;
        logic   holder;
        logic   alone;
        int     beat;
        sent   = response_sent[lnk_rsp_slice].pop_front();
        holder = response_by_holder[lnk_rsp_slice].pop_front();
        alone  = response_alone[lnk_rsp_slice].pop_front();
        beat   = response_beat[lnk_rsp_slice].pop_front();
        if (beat == 1 && alone)
          add(pair_first_figure, edge_count - sent);
        else if (beat == 2 && alone)
          add(pair_second_figure, edge_count - sent);
        else if (beat == 0 && holder)
          add(holder_figure, edge_count - sent);
        else if (beat == 0 && alone)
          add(lone_figure, edge_count - sent);
      end
      responses_open[lnk_rsp_slice]--;
    end

    // -------------------------------------------------------------------------
    // Incoming channels, north pin to slice pin
    // -------------------------------------------------------------------------
    if (lnk_prb_valid && lnk_prb_ready)
      probe_taken[lnk_prb_slice].push_back(edge_count);
    if (lnk_gnt_valid && lnk_gnt_ready && dut.u_link_agent.grant_ready && lnk_gnt_kind != LGNT_RESET_ACK)
      grant_taken[lnk_gnt_slice].push_back(edge_count);
    // A beat in the stage register goes straight on when its slice has credit
    // and no waiting beat is eligible. Only such beats give the figure.
    for (int k = 0; k < SLICES; k++) begin
      if (dut.u_link_agent.u_probe.beat_valid && dut.u_link_agent.u_probe.beat_lane[k])
        probe_direct[k].push_back(dut.u_link_agent.u_probe.credit[k] && !dut.u_link_agent.u_probe.from_entry);
      if (dut.u_link_agent.u_grant.beat_valid && dut.u_link_agent.u_grant.beat_lane[k])
        grant_direct[k].push_back(dut.u_link_agent.u_grant.credit[k] && !dut.u_link_agent.u_grant.from_entry);
      if (dut.slice_lnk_prb_valid[k]) begin
        if (probe_taken[k].size() == 0 || probe_direct[k].size() == 0)
          fail($sformatf("probe at slice %0d never taken at the pins", k));
        else if (probe_direct[k].pop_front())
          add(probe_figure, edge_count - probe_taken[k].pop_front());
        else
          void'(probe_taken[k].pop_front());
      end
      if (dut.slice_lnk_gnt_valid[k]) begin
        if (grant_taken[k].size() == 0 || grant_direct[k].size() == 0)
          fail($sformatf("grant at slice %0d never taken at the pins", k));
        else if (grant_direct[k].pop_front())
          add(grant_figure, edge_count - grant_taken[k].pop_front());
        else
          void'(grant_taken[k].pop_front());
      end
    end

    // -------------------------------------------------------------------------
    // Counters
    // -------------------------------------------------------------------------
    // Events are spaced by the stimulus, so each one is seen alone.
    // A request counter steps by one at most in a cycle, so its events are
    // matched in order.
    for (int k = 0; k < SLICES; k++) begin
      if (dut.u_event_counters.requests[k*32 +: 32] == requests_before[k] + 32'd1) begin
        if (request_event_edge[k].size() == 0)
          fail($sformatf("REQUESTS[%0d] stepped without a request event", k));
        else
          add(request_count_figure, edge_count - request_event_edge[k].pop_front());
      end else if (dut.u_event_counters.requests[k*32 +: 32] != requests_before[k]
                   && dut.u_event_counters.requests[k*32 +: 32] != '0) begin
        fail($sformatf("REQUESTS[%0d] jumped from %0d", k, requests_before[k]));
      end
      requests_before[k] = dut.u_event_counters.requests[k*32 +: 32];
      if (pin_evt_request[k]) begin
        request_event_edge[k].push_back(edge_count);
        requests_expected[k]++;
      end
    end

    if (stale_event_edge >= 0 && dut.u_event_counters.stale_grants != stale_before) begin
      if (link_stale_pending)
        add(link_stale_figure, edge_count - stale_event_edge);
      else
        add(stale_count_figure, edge_count - stale_event_edge);
      stale_event_edge   = -1;
      link_stale_pending = 1'b0;
    end
    if (unexpected_event_edge >= 0 && dut.u_event_counters.unexpected != unexpected_before) begin
      if (link_unexpected_pending)
        add(link_unexpected_figure, edge_count - unexpected_event_edge);
      else
        add(unexpected_count_figure, edge_count - unexpected_event_edge);
      unexpected_event_edge   = -1;
      link_unexpected_pending = 1'b0;
    end

    // link-level events: the beat that causes them, taken at the north pins
    if (lnk_gnt_valid && lnk_gnt_ready && !dut.u_link_agent.grant_ready) begin
      if (lnk_gnt_kind != LGNT_RESET_ACK && lnk_gnt_last) begin
        stale_event_edge   = edge_count;
        stale_before       = dut.u_event_counters.stale_grants;
        link_stale_pending = 1'b1;
        stale_expected++;
      end
    end
    if (lnk_gnt_valid && lnk_gnt_ready && dut.u_link_agent.grant_ready && lnk_gnt_kind == LGNT_RESET_ACK) begin
      unexpected_event_edge   = edge_count;
      unexpected_before       = dut.u_event_counters.unexpected;
      link_unexpected_pending = 1'b1;
      unexpected_expected++;
    end

    // slice events
    if (|pin_evt_stale) begin
      stale_event_edge = edge_count;
      stale_before     = dut.u_event_counters.stale_grants;
      stale_expected  += $countones(pin_evt_stale);
    end
    if (|pin_evt_unexpected) begin
      unexpected_event_edge = edge_count;
      unexpected_before     = dut.u_event_counters.unexpected;
      unexpected_expected  += $countones(pin_evt_unexpected);
    end

    if (!rst_n) begin
      stale_expected      = 0;
      unexpected_expected = 0;
      for (int k = 0; k < SLICES; k++) begin
        requests_expected[k] = 0;
        request_event_edge[k].delete();
      end
    end
  end

  // ===========================================================================
  // Link controller
  // ===========================================================================
  // Beats are driven at the falling edge and held until they are taken.
  logic              grant_beat_taken;
  logic              probe_beat_taken;
  logic [SLICES-1:0] request_taken;

  always @(posedge clk) begin
    grant_beat_taken = lnk_gnt_valid && lnk_gnt_ready;
    probe_beat_taken = lnk_prb_valid && lnk_prb_ready;
    request_taken    = req_valid & req_ready;
  end

  initial begin
    lnk_req_ready = 1'b1;
    lnk_rsp_ready = 1'b1;
    lnk_gnt_valid = 1'b0;
    lnk_gnt_slice = '0;
    lnk_gnt_tag   = '0;
    lnk_gnt_kind  = '0;
    lnk_gnt_data  = '0;
    lnk_gnt_last  = 1'b0;
    lnk_prb_valid = 1'b0;
    lnk_prb_slice = '0;
    lnk_prb_kind  = 1'b0;
    lnk_prb_addr  = '0;
    forever begin
      @(negedge clk);
      if (grant_beat_taken)
        void'(grant_queue.pop_front());
      if (probe_beat_taken)
        void'(probe_queue.pop_front());
      if (!rst_n) begin
        grant_queue.delete();
        probe_queue.delete();
      end
      lnk_gnt_valid = grant_queue.size() != 0 && (lnk_gnt_valid || grant_queue[0].not_before <= edge_count);
      if (lnk_gnt_valid) begin
        lnk_gnt_slice = grant_queue[0].slice;
        lnk_gnt_tag   = grant_queue[0].tag;
        lnk_gnt_kind  = grant_queue[0].kind;
        lnk_gnt_data  = grant_queue[0].data;
        lnk_gnt_last  = grant_queue[0].last;
      end
      lnk_prb_valid = probe_queue.size() != 0;
      if (lnk_prb_valid) begin
        lnk_prb_slice = probe_queue[0].slice;
        lnk_prb_kind  = probe_queue[0].kind;
        lnk_prb_addr  = probe_queue[0].addr;
      end
    end
  end

  task automatic send_grant(int slice, logic [TAG_BITS-1:0] tag, logic [2:0] kind, logic last);
    grant_beat_t message;
    message.slice              = 3'(slice);
    message.tag                = tag;
    message.kind               = kind;
    message.data               = '0;
    message.last               = last;
    message.not_before         = 0;
    grant_queue.push_back(message);
  endtask

  task automatic send_probe(int slice, logic kind, logic [SECTOR_BITS-1:0] addr);
    probe_t message;
    message.slice = 3'(slice);
    message.kind  = kind;
    message.addr  = addr;
    probe_queue.push_back(message);
  endtask

  // ===========================================================================
  // Crossbar ports
  // ===========================================================================
  int responses_due [SLICES];

  initial begin
    req_valid  = '0;
    req_addr   = '0;
    req_opcode = '0;
    req_id     = '0;
    req_data   = '0;
    req_mask   = '0;
    req_last   = '1;
    rsp_ready  = '1;
    for (int k = 0; k < SLICES; k++)
      responses_due[k] = 0;
  end

  always @(posedge clk) begin
    for (int k = 0; k < SLICES; k++) begin
      if (rsp_valid[k] && rsp_ready[k] && rsp_last[k])
        responses_due[k]--;
    end
  end

  // Reads are one beat, so the port is driven for exactly one transfer.
  task automatic issue_reads(int slice, int first_tag, int count);
    @(negedge clk);
    for (int n = 0; n < count; n++) begin
      req_valid[slice]                               = 1'b1;
      req_addr[slice*ADDR_BITS +: ADDR_BITS]         = make_addr(slice, first_tag + n, first_tag + n, 0);
      req_opcode[slice*OPCODE_BITS +: OPCODE_BITS]   = OP_READ;
      req_id[slice*ID_BITS +: ID_BITS]               = ID_BITS'(first_tag + n);
      responses_due[slice]++;
      do
        @(negedge clk);
      while (!request_taken[slice]);
    end
    req_valid[slice] = 1'b0;
  endtask

  // A full-sector write, two beats back to back.
  task automatic issue_write(int slice, int tag);
    @(negedge clk);
    for (int beat = 0; beat < 2; beat++) begin
      req_valid[slice]                             = 1'b1;
      req_addr[slice*ADDR_BITS +: ADDR_BITS]       = make_addr(slice, tag, tag, 2);
      req_opcode[slice*OPCODE_BITS +: OPCODE_BITS] = OP_WRITE;
      req_id[slice*ID_BITS +: ID_BITS]             = ID_BITS'(tag);
      req_data[slice*BEAT_BITS +: BEAT_BITS]       = {4{32'(tag), 32'(beat)}};
      req_mask[slice*MASK_BITS +: MASK_BITS]       = '1;
      req_last[slice]                              = beat[0];
      if (beat == 0)
        responses_due[slice]++;
      do
        @(negedge clk);
      while (!request_taken[slice]);
    end
    req_valid[slice] = 1'b0;
    req_last[slice]  = 1'b1;
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_quiet();
    int limit;
    limit = 0;
    forever begin
      logic due;
      due = 1'b0;
      for (int k = 0; k < SLICES; k++)
        due = due || responses_due[k] != 0;
      if (!due && grant_queue.size() == 0 && probe_queue.size() == 0 && open_anywhere(upgrades_open) == 0
          && open_anywhere(responses_open) == 0 && upgrade_waiting == '0 && response_queued == '0)
        break;
      if (++limit > 2000) begin
        fail("traffic did not drain");
        break;
      end
      @(negedge clk);
    end
    wait_cycles(8);
  endtask

  // ===========================================================================
  // Core reset and handshake
  // ===========================================================================
  // RESET_ACK is offered as soon as RESET is on the pins, and is taken as soon
  // as the grant channel opens. With stale set, one WB_ACK goes ahead of it.
  task automatic core_reset(logic stale);
    @(negedge clk);
    rst_n = 1'b0;
    prompt_answer = !stale;
    wait_cycles(8);
    rst_n = 1'b1;
    while (!(lnk_req_valid && lnk_req_kind == LREQ_RESET))
      @(negedge clk);
    if (stale)
      send_grant(0, '0, LGNT_WB_ACK, 1'b1);
    send_grant(0, '0, LGNT_RESET_ACK, 1'b1);
    while (in_handshake)
      @(negedge clk);
    wait_cycles(4);
  endtask

  // ===========================================================================
  // Counters over APB
  // ===========================================================================
  task automatic check_register(logic [11:0] address, int expected, string name);
    logic [31:0] data;
    logic        error;
    int          waits;
    apb.read(address, data, error, waits);
    if (error || data != 32'(expected))
      fail($sformatf("%s reads %0d (pslverr %0d) over APB, expected %0d", name, data, error, expected));
    else
      note($sformatf("%s reads %0d over APB", name, data));
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================
  initial begin
    rst_n     = 1'b0;
    apb_rst_n = 1'b0;
    repeat (4)
      @(posedge apb_clk);
    apb_rst_n = 1'b1;
    repeat (4)
      @(posedge apb_clk);

    // reset with a stale message in the handshake
    core_reset(1'b1);

    // RESET_ACK outside the handshake
    send_grant(0, '0, LGNT_RESET_ACK, 1'b1);
    wait_cycles(16);

    // lone read misses, one slice at a time, at every phase of the polls
    for (int trial = 0; trial < 32; trial++) begin
      answer_delay = 3 + trial % 5;
      wait_cycles(trial % 7);
      issue_reads(trial % SLICES, 16 + trial, 1);
      wait_quiet();
    end

    // lone probes to I of sectors that no slice holds
    for (int trial = 0; trial < 24; trial++) begin
      wait_cycles(trial % 5);
      send_probe(trial % SLICES, LPRB_TO_I, sector_of(make_addr(trial % SLICES, 200 + trial, trial, 1)));
      wait_quiet();
    end

    // owned sectors probed back, each answered with two beats of data, half
    // of them after another slice has answered a probe
    for (int trial = 0; trial < 32; trial++) begin
      issue_write(trial % SLICES, 400 + trial);
      wait_quiet();
      if (trial % 2 == 0) begin
        send_probe((trial + 1) % SLICES, LPRB_TO_I, sector_of(make_addr((trial + 1) % SLICES, 500 + trial, trial, 3)));
        wait_quiet();
      end
      wait_cycles(trial % 5);
      send_probe(trial % SLICES, LPRB_TO_I, sector_of(make_addr(trial % SLICES, 400 + trial, 400 + trial, 2)));
      wait_quiet();
    end

    // a stream of read misses from one slice, its grants held back at first
    answer_delay = 20;
    issue_reads(3, 64, 16);
    wait_quiet();
    answer_delay = 4;

    // stale and unexpected grants at the slices
    for (int k = 0; k < SLICES; k++) begin
      if (!epoch_known[k])
        fail($sformatf("slice %0d sent no upgrade, its epoch is unknown", k));
      send_grant(k, {!epoch_of[k], ENTRY_BITS'(k)}, LGNT_WB_ACK, 1'b1);
      wait_cycles(12);
      send_grant(k, {epoch_of[k], ENTRY_BITS'(k + 1)}, LGNT_WB_ACK, 1'b1);
      wait_cycles(12);
    end
    wait_quiet();

    // the counts as software reads them
    check_register(REG_STALE_GRANTS, stale_expected, "STALE_GRANTS");
    check_register(REG_UNEXPECTED, unexpected_expected, "UNEXPECTED");
    for (int k = 0; k < SLICES; k++)
      check_register(REG_REQUESTS + 12'(4 * k), requests_expected[k], $sformatf("REQUESTS[%0d]", k));

    // a second reset after traffic, then one more access
    core_reset(1'b0);
    issue_reads(5, 300, 1);
    wait_quiet();

    // figures
    report("holder_stream_cycles",    holder_figure,           HOLDER_CYCLES,          HOLDER_CYCLES);
    report("lone_message_cycles",     lone_figure,             HOLDER_CYCLES,          lone_cycles);
    report("pair_first_cycles",       pair_first_figure,       HOLDER_CYCLES,          lone_cycles);
    report("pair_second_cycles",      pair_second_figure,      HOLDER_CYCLES,          HOLDER_CYCLES);
    report("poll_wait_cycles",        poll_wait_figure,        0,                      POLL_WAIT_CYCLES);
    report("probe_cycles",            probe_figure,            PROBE_CYCLES,           PROBE_CYCLES);
    report("grant_beat_cycles",       grant_figure,            GRANT_CYCLES,           GRANT_CYCLES);
    report("sweep_done_cycles",       sweep_figure,            SWEEP_CYCLES,           SWEEP_CYCLES);
    report("reset_message_cycles",    reset_message_figure,    RESET_MESSAGE_CYCLES,   RESET_MESSAGE_CYCLES);
    report("grant_open_cycles",       grant_open_figure,       GRANT_OPEN_CYCLES,      GRANT_OPEN_CYCLES);
    report("enable_cycles",           enable_figure,           ENABLE_CYCLES,          ENABLE_CYCLES);
    report("core_ready_cycles",       core_ready_figure,       ENABLE_CYCLES,          ENABLE_CYCLES);
    report("west_ready_cycles",       west_ready_figure,       WEST_READY_CYCLES,      WEST_READY_CYCLES);
    report("reset_total_cycles",      reset_total_figure,      RESET_TOTAL_CYCLES,     RESET_TOTAL_CYCLES);
    report("request_count_cycles",    request_count_figure,    REQUEST_COUNT_CYCLES,   REQUEST_COUNT_CYCLES);
    report("stale_count_cycles",      stale_count_figure,      ERROR_COUNT_CYCLES,     ERROR_COUNT_CYCLES);
    report("unexpected_count_cycles", unexpected_count_figure, ERROR_COUNT_CYCLES,     ERROR_COUNT_CYCLES);
    report("link_stale_cycles",       link_stale_figure,       LINK_STALE_CYCLES,      LINK_STALE_CYCLES);
    report("link_unexpected_cycles",  link_unexpected_figure,  LINK_UNEXPECTED_CYCLES, LINK_UNEXPECTED_CYCLES);

    if (error_count != 0)
      failed++;
    $display("latency: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    fail("run did not finish in 200 us");
    $display("latency: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
