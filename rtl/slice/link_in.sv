// =============================================================================
// link_in.sv : probe buffer and grant receive
// =============================================================================
module link_in
  import nettle_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ready_rst_n,
  input  logic                   scan_en,
  input  logic                   open,

  // link probes
  input  logic                   lnk_prb_valid,
  output logic                   lnk_prb_ready,
  input  logic                   lnk_prb_kind,
  input  logic [SECTOR_BITS-1:0] lnk_prb_addr,

  // link grants
  input  logic                   lnk_gnt_valid,
  output logic                   lnk_gnt_ready,
  input  logic [TAG_BITS-1:0]    lnk_gnt_tag,
  input  logic [2:0]             lnk_gnt_kind,
  input  logic [BEAT_BITS-1:0]   lnk_gnt_data,
  input  logic                   lnk_gnt_last,

  // probe buffer to the tracker
  output logic                   prb_head_valid,
  output logic                   prb_head_fresh,
  output logic                   prb_head_slot,
  output logic                   prb_head_to_i,
  output logic [SECTOR_BITS-1:0] prb_head_sector,
  output logic [1:0]             prb_held,
  output logic [SECTOR_BITS-1:0] prb_sector0,
  output logic [SECTOR_BITS-1:0] prb_sector1,
  input  logic                   prb_take,
  input  logic                   prb_done,
  input  logic                   prb_done_slot,

  // grant buffer to the tracker and the data path
  output logic                   gnt_head_valid,
  output logic [2:0]             gnt_head_kind,
  output logic [TAG_BITS-1:0]    gnt_head_tag,
  output logic                   gnt_head_two,
  input  logic                   gnt_take,
  input  logic                   gnt_hold_data,
  input  logic                   fill_done,
  output logic [BEAT_BITS-1:0]   fill_beat0,
  output logic [BEAT_BITS-1:0]   fill_beat1
);

  // ===========================================================================
  // Probes
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Port registers and ready
  // ---------------------------------------------------------------------------
  logic                   prb_in_valid_q;
  logic                   prb_in_kind_q;
  logic [SECTOR_BITS-1:0] prb_in_addr_q;
  logic [2:0]             prb_hist_q;
  logic                   prb_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prb_in_valid_q <= 1'b0;
    end else begin
      prb_in_valid_q <= lnk_prb_valid;
    end
  end

  always_ff @(posedge clk) begin
    prb_in_kind_q <= lnk_prb_kind;
    prb_in_addr_q <= lnk_prb_addr;
  end

  assign prb_taken = prb_in_valid_q && prb_hist_q[2];

  // ---------------------------------------------------------------------------
  // Two probe slots, issued in arrival order
  // ---------------------------------------------------------------------------
  logic [1:0]             slot_valid_q;
  logic [1:0]             slot_issued_q;
  logic [1:0]             slot_to_i_q;
  logic [SECTOR_BITS-1:0] slot_sector_q [2];
  logic                   older_q;
  logic [1:0]             slot_push_hot;
  logic [1:0]             slot_done_hot;
  logic [1:0]             slot_take_hot;
  logic [1:0]             valid_after_done;
  logic [1:0]             valid_next;
  logic [1:0]             issued_next;
  logic                   older_next;
  logic                   push_slot;

  assign prb_held    = slot_valid_q & ~slot_issued_q;
  assign prb_sector0 = slot_sector_q[0];
  assign prb_sector1 = slot_sector_q[1];

  assign push_slot        = slot_valid_q[0];
  assign slot_push_hot    = prb_taken ? (push_slot ? 2'b10 : 2'b01) : 2'b00;
  assign slot_done_hot    = prb_done ? (prb_done_slot ? 2'b10 : 2'b01) : 2'b00;
  assign slot_take_hot    = prb_take ? (prb_head_slot ? 2'b10 : 2'b01) : 2'b00;
  assign valid_after_done = slot_valid_q & ~slot_done_hot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q  <= 2'b00;
      slot_issued_q <= 2'b00;
      older_q       <= 1'b0;
    end else begin
      slot_valid_q  <= valid_next;
      slot_issued_q <= issued_next;
      older_q       <= older_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Head register: the oldest probe not yet issued
  // ---------------------------------------------------------------------------
  logic [1:0]             held_next;
  logic                   head_slot_next;
  logic [SECTOR_BITS-1:0] sector_next [2];
  logic [1:0]             to_i_next;

  always_comb begin
    valid_next  = valid_after_done | slot_push_hot;
    issued_next = (slot_issued_q | slot_take_hot) & ~slot_done_hot & ~slot_push_hot;
    if (prb_taken) begin
      older_next = valid_after_done[!push_slot] ? !push_slot : push_slot;
    end else if (slot_done_hot[older_q]) begin
      older_next = !older_q;
    end else begin
      older_next = older_q;
    end
    held_next      = valid_next & ~issued_next;
    head_slot_next = held_next == 2'b11 ? older_next : held_next[1];
    for (int j = 0; j < 2; j++) begin
      sector_next[j] = slot_push_hot[j] ? prb_in_addr_q : slot_sector_q[j];
      to_i_next[j]   = slot_push_hot[j] ? prb_in_kind_q == LPRB_TO_I : slot_to_i_q[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prb_head_valid <= 1'b0;
      prb_head_fresh <= 1'b0;
      prb_head_slot  <= 1'b0;
    end else begin
      prb_head_valid <= held_next != 2'b00;
      prb_head_fresh <= held_next != 2'b00 && (!prb_head_valid || head_slot_next != prb_head_slot);
      prb_head_slot  <= head_slot_next;
    end
  end

  always_ff @(posedge clk) begin
    prb_head_sector <= sector_next[head_slot_next];
    prb_head_to_i   <= to_i_next[head_slot_next];
  end

  for (genvar j = 0; j < 2; j++) begin : g_prb_slot
    always_ff @(posedge clk) begin
      if (slot_push_hot[j]) begin
        slot_to_i_q[j]   <= prb_in_kind_q == LPRB_TO_I;
        slot_sector_q[j] <= prb_in_addr_q;
      end
    end
  end

  logic [1:0] prb_free_next;
  logic [1:0] prb_outstanding;

  always_comb begin
    prb_free_next   = 2'(!(valid_after_done[0] | slot_push_hot[0]))
                    + 2'(!(valid_after_done[1] | slot_push_hot[1]));
    prb_outstanding = 2'(lnk_prb_ready) + 2'(prb_hist_q[0]) + 2'(prb_hist_q[1]);
  end

  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      lnk_prb_ready <= 1'b0;
    end else begin
      lnk_prb_ready <= open && {1'b0, prb_free_next} > {1'b0, prb_outstanding};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prb_hist_q <= 3'b000;
    end else begin
      prb_hist_q <= {prb_hist_q[1:0], lnk_prb_ready};
    end
  end

  // ===========================================================================
  // Grants
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Port registers and ready
  // ---------------------------------------------------------------------------
  logic                 gnt_in_valid_q;
  logic [TAG_BITS-1:0]  gnt_in_tag_q;
  logic [2:0]           gnt_in_kind_q;
  logic [BEAT_BITS-1:0] gnt_in_data_q;
  logic                 gnt_in_last_q;
  logic [2:0]           gnt_hist_q;
  logic                 gnt_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gnt_in_valid_q <= 1'b0;
    end else begin
      gnt_in_valid_q <= lnk_gnt_valid;
    end
  end

  always_ff @(posedge clk) begin
    gnt_in_tag_q  <= lnk_gnt_tag;
    gnt_in_kind_q <= lnk_gnt_kind;
    gnt_in_data_q <= lnk_gnt_data;
    gnt_in_last_q <= lnk_gnt_last;
  end

  assign gnt_taken = gnt_in_valid_q && gnt_hist_q[2];

  // ---------------------------------------------------------------------------
  // Two-beat buffer; a granted sector stays until its fill passes DP1
  // ---------------------------------------------------------------------------
  logic [1:0]           beat_valid_q;
  logic [1:0]           beat_last;
  logic [2:0]           beat_kind [2];
  logic [TAG_BITS-1:0]  beat_tag  [2];
  logic [BEAT_BITS-1:0] beat_data [2];
  logic                 head_q;
  logic                 issued_q;
  logic                 head_complete;
  logic                 pop_one;
  logic                 pop_two;
  logic [1:0]           pop_hot;
  logic [1:0]           push_hot;
  logic                 push_pos;

  assign head_complete  = beat_valid_q[head_q] && (beat_last[head_q] || beat_valid_q[!head_q]);
  assign gnt_head_valid = head_complete && !issued_q;
  assign fill_beat0     = beat_data[head_q];
  assign fill_beat1     = beat_data[!head_q];

  // head fields, registered from the next head position
  logic       head_next;
  logic [1:0] last_next;
  logic [2:0] kind_next [2];
  logic [TAG_BITS-1:0] tag_next [2];

  always_comb begin
    head_next = pop_one ? !head_q : head_q;
    for (int j = 0; j < 2; j++) begin
      last_next[j] = push_hot[j] ? gnt_in_last_q : beat_last[j];
      kind_next[j] = push_hot[j] ? gnt_in_kind_q : beat_kind[j];
      tag_next[j]  = push_hot[j] ? gnt_in_tag_q : beat_tag[j];
    end
  end

  always_ff @(posedge clk) begin
    gnt_head_kind <= kind_next[head_next];
    gnt_head_tag  <= tag_next[head_next];
    gnt_head_two  <= !last_next[head_next];
  end

  assign pop_two  = fill_done || (gnt_take && !gnt_hold_data && gnt_head_two);
  assign pop_one  = gnt_take && !gnt_hold_data && !gnt_head_two;
  assign pop_hot  = pop_two ? 2'b11 : (pop_one ? (head_q ? 2'b10 : 2'b01) : 2'b00);
  assign push_pos = beat_valid_q[head_q] ? !head_q : head_q;
  assign push_hot = gnt_taken ? (push_pos ? 2'b10 : 2'b01) : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 2'b00;
      head_q       <= 1'b0;
      issued_q     <= 1'b0;
    end else begin
      beat_valid_q <= (beat_valid_q & ~pop_hot) | push_hot;
      if (pop_one) begin
        head_q <= !head_q;
      end
      if (gnt_take && gnt_hold_data) begin
        issued_q <= 1'b1;
      end else if (fill_done) begin
        issued_q <= 1'b0;
      end
    end
  end

  for (genvar j = 0; j < 2; j++) begin : g_beat
    logic                 beat_gclk;
    logic                 last_q;
    logic [2:0]           kind_q;
    logic [TAG_BITS-1:0]  tag_q;
    logic [BEAT_BITS-1:0] data_q;

    clock_gate u_cg_beat (
      .clk         (clk),
      .enable      (push_hot[j]),
      .test_enable (scan_en),
      .gclk        (beat_gclk)
    );

    always_ff @(posedge beat_gclk) begin
      last_q <= gnt_in_last_q;
      kind_q <= gnt_in_kind_q;
      tag_q  <= gnt_in_tag_q;
      data_q <= gnt_in_data_q;
    end

    assign beat_last[j] = last_q;
    assign beat_kind[j] = kind_q;
    assign beat_tag[j]  = tag_q;
    assign beat_data[j] = data_q;
  end

  logic [1:0] gnt_free_next;
  logic [1:0] gnt_outstanding;
  logic [1:0] beat_valid_next;

  always_comb begin
    beat_valid_next = (beat_valid_q & ~pop_hot) | push_hot;
    gnt_free_next   = 2'(!beat_valid_next[0]) + 2'(!beat_valid_next[1]);
    gnt_outstanding = 2'(lnk_gnt_ready) + 2'(gnt_hist_q[0]) + 2'(gnt_hist_q[1]);
  end

  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      lnk_gnt_ready <= 1'b0;
    end else begin
      lnk_gnt_ready <= open && {1'b0, gnt_free_next} > {1'b0, gnt_outstanding};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gnt_hist_q <= 3'b000;
    end else begin
      gnt_hist_q <= {gnt_hist_q[1:0], lnk_gnt_ready};
    end
  end

endmodule
