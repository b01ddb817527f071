// =============================================================================
// link_agent.sv : link port arbitration, routing and reset handshake
// =============================================================================
module link_agent
  import nettle_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_sync_n,
  input  logic                           scan_en,

  // slice status and enables
  input  logic [SLICES-1:0]              sweep_done,
  output logic [SLICES-1:0]              slice_enable,
  output logic                           core_ready,
  output logic                           link_unexpected,
  output logic                           link_stale,

  // slices' link requests
  input  logic [SLICES-1:0]              slice_lnk_req_valid,
  output logic [SLICES-1:0]              slice_lnk_req_ready,
  input  logic [SLICES*TAG_BITS-1:0]     slice_lnk_req_tag,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICES*2-1:0]            slice_lnk_req_kind,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [SLICES-1:0]              slice_lnk_req_copy,
  input  logic [SLICES*SECTOR_BITS-1:0]  slice_lnk_req_addr,

  // slices' link responses
  input  logic [SLICES-1:0]              slice_lnk_rsp_valid,
  output logic [SLICES-1:0]              slice_lnk_rsp_ready,
  input  logic [SLICES*TAG_BITS-1:0]     slice_lnk_rsp_tag,
  input  logic [SLICES*2-1:0]            slice_lnk_rsp_kind,
  input  logic [SLICES*SECTOR_BITS-1:0]  slice_lnk_rsp_addr,
  input  logic [SLICES*BEAT_BITS-1:0]    slice_lnk_rsp_data,
  input  logic [SLICES-1:0]              slice_lnk_rsp_last,

  // probes to the slices
  output logic [SLICES-1:0]              slice_lnk_prb_valid,
  input  logic [SLICES-1:0]              slice_lnk_prb_ready,
  output logic [SLICES-1:0]              slice_lnk_prb_kind,
  output logic [SLICES*SECTOR_BITS-1:0]  slice_lnk_prb_addr,

  // grants to the slices
  output logic [SLICES-1:0]              slice_lnk_gnt_valid,
  input  logic [SLICES-1:0]              slice_lnk_gnt_ready,
  output logic [SLICES*TAG_BITS-1:0]     slice_lnk_gnt_tag,
  output logic [SLICES*3-1:0]            slice_lnk_gnt_kind,
  output logic [SLICES*BEAT_BITS-1:0]    slice_lnk_gnt_data,
  output logic [SLICES-1:0]              slice_lnk_gnt_last,

  // link pins, north
  output logic                           lnk_req_valid,
  input  logic                           lnk_req_ready,
  output logic [2:0]                     lnk_req_slice,
  output logic [TAG_BITS-1:0]            lnk_req_tag,
  output logic [1:0]                     lnk_req_kind,
  output logic                           lnk_req_copy,
  output logic [SECTOR_BITS-1:0]         lnk_req_addr,

  output logic                           lnk_rsp_valid,
  input  logic                           lnk_rsp_ready,
  output logic [2:0]                     lnk_rsp_slice,
  output logic [TAG_BITS-1:0]            lnk_rsp_tag,
  output logic [1:0]                     lnk_rsp_kind,
  output logic [SECTOR_BITS-1:0]         lnk_rsp_addr,
  output logic [BEAT_BITS-1:0]           lnk_rsp_data,
  output logic                           lnk_rsp_last,

  input  logic                           lnk_prb_valid,
  output logic                           lnk_prb_ready,
  input  logic [2:0]                     lnk_prb_slice,
  input  logic                           lnk_prb_kind,
  input  logic [SECTOR_BITS-1:0]         lnk_prb_addr,

  input  logic                           lnk_gnt_valid,
  output logic                           lnk_gnt_ready,
  input  logic [2:0]                     lnk_gnt_slice,
  input  logic [TAG_BITS-1:0]            lnk_gnt_tag,
  input  logic [2:0]                     lnk_gnt_kind,
  input  logic [BEAT_BITS-1:0]           lnk_gnt_data,
  input  logic                           lnk_gnt_last
);

  // lnk_req_kind[1] is set only on the agent's own RESET, and the slices
  // drive it low, so it is not captured from them.
  localparam int REQ_MESSAGE = TAG_BITS + 1 + 1 + SECTOR_BITS;
  localparam int RSP_MESSAGE = TAG_BITS + 2 + SECTOR_BITS + BEAT_BITS;
  localparam int PRB_MESSAGE = 1 + SECTOR_BITS;
  localparam int GNT_MESSAGE = TAG_BITS + 3 + BEAT_BITS + 1;

  // The probe and grant payloads are registered twice, once for the lower
  // four slices and once for the upper four, so that no payload register
  // drives the whole column.
  localparam int HALVES = 2;
  localparam int HALF   = SLICES / HALVES;

  typedef enum logic [1:0] {
    SWEEP,
    SEND,
    WAIT_ACK,
    READY
  } link_state_t;

  link_state_t state;
  link_state_t state_next;
  logic        open_next;
  logic        all_swept;
  logic        reset_shown;
  logic        request_busy;
  logic        reset_ack_taken;

  // ---------------------------------------------------------------------------
  // Distribution resets
  // ---------------------------------------------------------------------------
  // Each unit of the agent has its own register of the synchronized reset.
  logic control_rst_n;
  logic request_rst_n;
  logic response_rst_n;
  logic probe_rst_n;
  logic grant_rst_n;

  local_flop u_control_reset (
    .clk (clk),
    .d   (rst_sync_n),
    .q   (control_rst_n)
  );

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

  local_flop u_probe_reset (
    .clk (clk),
    .d   (rst_sync_n),
    .q   (probe_rst_n)
  );

  local_flop u_grant_reset (
    .clk (clk),
    .d   (rst_sync_n),
    .q   (grant_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Reset handshake
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0] swept;
  logic [SLICES-1:0] swept_next;

  // all_swept is &swept of the same cycle, registered from the inputs of
  // swept, so that the eight slices' flags are gathered in a cycle of their own.
  assign swept_next = swept | sweep_done;

  always_comb begin
    state_next = state;
    case (state)
      SWEEP: begin
        if (all_swept) begin
          state_next = SEND;
        end
      end
      SEND: begin
        if (reset_shown && !request_busy) begin
          state_next = WAIT_ACK;
        end
      end
      WAIT_ACK: begin
        if (reset_ack_taken) begin
          state_next = READY;
        end
      end
      default: begin
        state_next = READY;
      end
    endcase
  end

  // READY is reached only from WAIT_ACK, so the channels open without
  // looking at the link's ready pin.
  assign open_next = (state == READY) || (state == WAIT_ACK && reset_ack_taken);

  // RESET is known to have left when it has been on the pins and the output
  // register is empty again, because nothing else is sent in SEND. The state
  // then follows the transfer by one cycle and reads only the output flops,
  // never the link's ready pin.
  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      reset_shown <= 1'b0;
    end else if (state != SEND) begin
      reset_shown <= 1'b0;
    end else if (request_busy && lnk_req_kind[1]) begin
      reset_shown <= 1'b1;
    end
  end

  // sweep_done is kept sticky, so a level and a pulse serve alike. The merger
  // takes RESET once after each reset, and WAIT_ACK starts only after it has
  // left at the pins, so a RESET_ACK that answers an earlier RESET cannot be
  // taken for it.
  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      state        <= SWEEP;
      swept        <= '0;
      all_swept    <= 1'b0;
      core_ready   <= 1'b0;
    end else begin
      state        <= state_next;
      swept        <= swept_next;
      all_swept    <= &swept_next;
      core_ready   <= open_next;
    end
  end

  // One enable register a slice, each beside its slice and port registers.
  for (genvar k = 0; k < SLICES; k++) begin : gen_enable
    local_flop u_enable (
      .clk (clk),
      .d   (control_rst_n && open_next),
      .q   (slice_enable[k])
    );
  end

  // ---------------------------------------------------------------------------
  // Link requests, slices to north pins
  // ---------------------------------------------------------------------------
  logic [SLICES*REQ_MESSAGE-1:0] request_messages;
  logic                          request_kind;

  for (genvar k = 0; k < SLICES; k++) begin : gen_request
    assign request_messages[k*REQ_MESSAGE +: REQ_MESSAGE] = {slice_lnk_req_tag[k*TAG_BITS +: TAG_BITS],
                                                             slice_lnk_req_kind[k*2],
                                                             slice_lnk_req_copy[k],
                                                             slice_lnk_req_addr[k*SECTOR_BITS +: SECTOR_BITS]};
  end

  // Requests are one beat and carry no last bit.
  /* verilator lint_off PINCONNECTEMPTY */
  link_merger #(
    .WIDTH    (REQ_MESSAGE),
    .TWO_BEAT (1'b0)
  ) u_request (
    .clk         (clk),
    .rst_n       (request_rst_n),
    .scan_en     (scan_en),
    .open        (open_next),
    .slice_ready (slice_lnk_req_ready),
    .slice_valid (slice_lnk_req_valid),
    .slice_data  (request_messages),
    .slice_last  ('1),
    .local_offer ((state == SWEEP && all_swept) || state == SEND),
    .out_valid   (lnk_req_valid),
    .out_busy    (request_busy),
    .out_ready   (lnk_req_ready),
    .out_slice   (lnk_req_slice),
    .out_local   (lnk_req_kind[1]),
    .out_data    ({lnk_req_tag, request_kind, lnk_req_copy, lnk_req_addr}),
    .out_last    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The agent's RESET is its only message, and is the only one with the
  // local flag, which gives kind 2 with every other field zero. It is offered
  // from the cycle in which the sweeps complete, one cycle ahead of SEND,
  // because the merge register adds a cycle on the way to the pins.
  assign lnk_req_kind[0] = request_kind;

  // ---------------------------------------------------------------------------
  // Link responses, slices to north pins
  // ---------------------------------------------------------------------------
  logic [SLICES*RSP_MESSAGE-1:0] response_messages;

  for (genvar k = 0; k < SLICES; k++) begin : gen_response
    assign response_messages[k*RSP_MESSAGE +: RSP_MESSAGE] = {slice_lnk_rsp_tag[k*TAG_BITS +: TAG_BITS],
                                                              slice_lnk_rsp_kind[k*2 +: 2],
                                                              slice_lnk_rsp_addr[k*SECTOR_BITS +: SECTOR_BITS],
                                                              slice_lnk_rsp_data[k*BEAT_BITS +: BEAT_BITS]};
  end

  // Responses carry no message of the agent's own.
  /* verilator lint_off PINCONNECTEMPTY */
  link_merger #(
    .WIDTH    (RSP_MESSAGE),
    .TWO_BEAT (1'b1)
  ) u_response (
    .clk         (clk),
    .rst_n       (response_rst_n),
    .scan_en     (scan_en),
    .open        (open_next),
    .slice_ready (slice_lnk_rsp_ready),
    .slice_valid (slice_lnk_rsp_valid),
    .slice_data  (response_messages),
    .slice_last  (slice_lnk_rsp_last),
    .local_offer (1'b0),
    .out_valid   (lnk_rsp_valid),
    .out_busy    (),
    .out_ready   (lnk_rsp_ready),
    .out_slice   (lnk_rsp_slice),
    .out_local   (),
    .out_data    ({lnk_rsp_tag, lnk_rsp_kind, lnk_rsp_addr, lnk_rsp_data}),
    .out_last    (lnk_rsp_last)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ---------------------------------------------------------------------------
  // Probes, north pins to the named slice
  // ---------------------------------------------------------------------------
  // Probes and grants are registered at the pins before they are routed, so
  // a pin reaches only the input register and the ready flop.
  logic [HALVES*PRB_MESSAGE-1:0] probe_halves;

  slice_sender #(
    .WIDTH  (PRB_MESSAGE),
    .LANES  (SLICES),
    .DEPTH  (4),
    .STAGE  (1'b1),
    .COPIES (HALVES)
  ) u_probe (
    .clk         (clk),
    .rst_n       (probe_rst_n),
    .ready_rst_n (rst_sync_n),
    .scan_en     (scan_en),
    .open        (open_next),
    .in_valid    (lnk_prb_valid),
    .in_ready    (lnk_prb_ready),
    .in_lane     (SLICES'(1) << lnk_prb_slice),
    .in_data     ({lnk_prb_kind, lnk_prb_addr}),
    .slice_ready (slice_lnk_prb_ready),
    .slice_valid (slice_lnk_prb_valid),
    .slice_data  (probe_halves)
  );

  for (genvar k = 0; k < SLICES; k++) begin : gen_probe
    assign {slice_lnk_prb_kind[k], slice_lnk_prb_addr[k*SECTOR_BITS +: SECTOR_BITS]} =
        probe_halves[(k/HALF)*PRB_MESSAGE +: PRB_MESSAGE];
  end

  // ---------------------------------------------------------------------------
  // Grants, north pins to the named slice
  // ---------------------------------------------------------------------------
  // The grant channel opens in the cycle after WAIT_ACK begins, not with the
  // RESET transfer itself, so that lnk_req_ready does not reach lnk_gnt_ready
  // across the north edge. RESET_ACK, and every beat that arrives before the
  // handshake is done, stays with the agent. Another message taken during the handshake is dropped and
  // counted once, on its last beat, as stale. A RESET_ACK outside the
  // handshake is dropped and counted as unexpected.
  logic grant_ready;
  logic grant_local;
  logic grant_local_taken;
  logic agent_beat;
  logic agent_beat_reset_ack;
  logic agent_beat_last;

  // A copy of state == READY beside the grant pins, so that the grant pins
  // reach only flops near them.
  local_flop u_grant_ready (
    .clk (clk),
    .d   (control_rst_n && open_next),
    .q   (grant_ready)
  );

  assign grant_local       = (lnk_gnt_kind == LGNT_RESET_ACK) || !grant_ready;
  assign grant_local_taken = lnk_gnt_valid && lnk_gnt_ready && grant_local;

  logic [HALVES*GNT_MESSAGE-1:0] grant_halves;

  slice_sender #(
    .WIDTH  (GNT_MESSAGE),
    .LANES  (SLICES),
    .DEPTH  (4),
    .STAGE  (1'b1),
    .COPIES (HALVES)
  ) u_grant (
    .clk         (clk),
    .rst_n       (grant_rst_n),
    .ready_rst_n (rst_sync_n),
    .scan_en     (scan_en),
    .open        (state == WAIT_ACK || open_next),
    .in_valid    (lnk_gnt_valid && !grant_local),
    .in_ready    (lnk_gnt_ready),
    .in_lane     (SLICES'(1) << lnk_gnt_slice),
    .in_data     ({lnk_gnt_tag, lnk_gnt_kind, lnk_gnt_data, lnk_gnt_last}),
    .slice_ready (slice_lnk_gnt_ready),
    .slice_valid (slice_lnk_gnt_valid),
    .slice_data  (grant_halves)
  );

  for (genvar k = 0; k < SLICES; k++) begin : gen_grant
    assign {slice_lnk_gnt_tag[k*TAG_BITS +: TAG_BITS], slice_lnk_gnt_kind[k*3 +: 3],
            slice_lnk_gnt_data[k*BEAT_BITS +: BEAT_BITS], slice_lnk_gnt_last[k]} =
        grant_halves[(k/HALF)*GNT_MESSAGE +: GNT_MESSAGE];
  end

  assign reset_ack_taken = agent_beat && agent_beat_reset_ack && (state == WAIT_ACK);

  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      agent_beat      <= 1'b0;
      link_unexpected <= 1'b0;
      link_stale      <= 1'b0;
    end else begin
      agent_beat      <= grant_local_taken;
      link_unexpected <= agent_beat && agent_beat_reset_ack && !reset_ack_taken;
      link_stale      <= agent_beat && !agent_beat_reset_ack && agent_beat_last;
    end
  end

  always_ff @(posedge clk) begin
    agent_beat_reset_ack <= (lnk_gnt_kind == LGNT_RESET_ACK);
    agent_beat_last      <= lnk_gnt_last;
  end

endmodule
