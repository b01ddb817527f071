// =============================================================================
// link_merger.sv : eight slices' messages onto one link channel
// =============================================================================
module link_merger
  import nettle_pkg::*;
#(
  parameter int WIDTH    = 8,
  parameter bit TWO_BEAT = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    open,

  // slice pins
  output logic [SLICES-1:0]       slice_ready,
  input  logic [SLICES-1:0]       slice_valid,
  input  logic [SLICES*WIDTH-1:0] slice_data,
  input  logic [SLICES-1:0]       slice_last,

  // the agent's own message, sent once after each reset while offered
  input  logic                    local_offer,

  // link pins, same-cycle valid and ready; out_busy is out_valid for the agent
  output logic                    out_valid,
  output logic                    out_busy,
  input  logic                    out_ready,
  output logic [2:0]              out_slice,
  output logic                    out_local,
  output logic [WIDTH-1:0]        out_data,
  output logic                    out_last
);

  // A new slot needs room for the pushes of the next four cycles with none
  // leaving. The merge register, the queue and the output register together
  // hold at most QUEUE + 1 beats, so the merge register always drains at the
  // next edge. Six entries keep a streaming slice at one beat a cycle.
  localparam int QUEUE = 6;
  localparam int STORE = QUEUE + 1;

  // Highest priority goes to the slice after the given one, that one last.
  function automatic logic [2:0] round_robin(input logic [2:0] last, input logic [SLICES-1:0] request);
    logic [2:0] candidate;
    round_robin = last;
    for (int step = SLICES; step > 0; step--) begin
      candidate = last + 3'(step);
      if (request[candidate]) begin
        round_robin = candidate;
      end
    end
  endfunction

  function automatic logic [2:0] advance(input logic [2:0] index);
    advance = (index == 3'(QUEUE - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  // ---------------------------------------------------------------------------
  // Slot history
  // ---------------------------------------------------------------------------
  // Each cycle is one slot. A slot may credit the holder (slot_credit), drain
  // a beat already waiting in a capture register, or do neither. Entry j
  // describes the slot of j cycles ago, entry 0 the one on slice_ready now.
  // Polls run beside the slots and are not recorded here.
  logic [3:0]        slot_valid;
  logic [3:0]        slot_credit;
  logic [2:0]        slot_slice [4];
  logic [SLICES-1:0] credit_1;
  logic [SLICES-1:0] credit_2;
  logic [2:0]        holder;
  logic              holder_idle;
  logic [2:0]        pointer;

  // ---------------------------------------------------------------------------
  // Capture registers, one a slice
  // ---------------------------------------------------------------------------
  // The payload registers see the slice pins and nothing else, so they may
  // stand anywhere between the slice and this channel. Whether a beat waits,
  // and whether it is a last beat, is kept apart in capture_valid and
  // capture_last beside the slot logic, which never reads a payload bit.
  logic [SLICES-1:0] capture_valid;
  logic [SLICES-1:0] capture_last;
  logic [WIDTH-1:0]  capture_data [SLICES];

  for (genvar k = 0; k < SLICES; k++) begin : gen_capture
    logic             capture_clk;
    logic [WIDTH-1:0] data_q;

    // A beat can only arrive two cycles after a credit, and the schedule
    // leaves the register free for it.
    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (credit_2[k]),
      .test_enable (scan_en),
      .gclk        (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      data_q <= slice_data[k*WIDTH +: WIDTH];
    end

    assign capture_data[k] = data_q;

    if (TWO_BEAT) begin : gen_last
      always_ff @(posedge clk) begin
        if (credit_2[k]) begin
          capture_last[k] <= slice_last[k];
        end
      end
    end else begin : gen_single
      assign capture_last[k] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Push into the merge register
  // ---------------------------------------------------------------------------
  // The slot of cycle t owns the push at the end of t+2 and takes whatever
  // waits in its slice's capture register then. An empty slot right after a
  // holder credit lets that credit's beat through one cycle later, but only a
  // last beat. A first beat waits for its slice's next holder credit, which
  // brings the second beat, so the two always leave back to back.
  logic [SLICES-1:0] push_hot;
  logic              push;
  logic [2:0]        push_slice;
  logic              push_last;
  logic [WIDTH-1:0]  push_data;

  always_comb begin
    push_hot   = '0;
    push_slice = '0;
    if (slot_valid[2]) begin
      push_slice           = slot_slice[2];
      push_hot[push_slice] = capture_valid[push_slice];
    end else if (slot_valid[3] && slot_credit[3]) begin
      push_slice           = slot_slice[3];
      push_hot[push_slice] = capture_valid[push_slice] && capture_last[push_slice];
    end
  end

  // The slice that owns this cycle's push slot is known from the slot history
  // a cycle ahead, so the payload select is a flop of its own, which stands
  // beside the AND gates of its slice. The select and the payload then meet
  // wherever the capture register stands, and only the AND-OR result travels
  // to the merge register. A slot whose beat is absent pushes nothing, and
  // push_hot alone decides that.
  logic [SLICES-1:0] push_owner;

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLICES; k++) begin
      push_owner[k] <= (slot_valid[1] && slot_slice[1] == 3'(k))
                       || (!slot_valid[1] && slot_valid[2] && slot_credit[2] && slot_slice[2] == 3'(k));
    end
  end

  always_comb begin
    push_data = '0;
    push_last = 1'b0;
    for (int k = 0; k < SLICES; k++) begin
      if (push_owner[k]) begin
        push_data = push_data | capture_data[k];
      end
      if (push_hot[k]) begin
        push_last = push_last | capture_last[k];
      end
    end
  end

  assign push = |push_hot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= '0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        if (credit_2[k]) begin
          capture_valid[k] <= slice_valid[k];
        end else if (push_hot[k]) begin
          capture_valid[k] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot choice and polls
  // ---------------------------------------------------------------------------
  // Every slice with an empty capture register and no credit in flight is
  // polled, and the beat it answers with waits there. A holder credit is
  // followed by another, or by an empty slot when a beat waits elsewhere, so
  // the holder's last push never meets another slice's. After an empty or a
  // drain slot, waiting beats are served in round-robin order: a last beat
  // by a drain slot, a first beat by a holder credit. With nothing waiting
  // the holder is credited, unless its last credit went unused. A slice that
  // is drained while the holder idles becomes the holder, so a single sender
  // soon streams.
  logic [SLICES-1:0] waiting;
  logic [SLICES-1:0] poll;
  logic [SLICES-1:0] draining;
  logic [2:0]        pick;
  logic              follow;
  logic              space;
  logic              slot_next;
  logic              credit_next;
  logic [2:0]        slice_next;
  logic [2:0]        holder_next;
  logic [3:0]        occupancy;
  logic [3:0]        after;
  logic [3:0]        ahead;
  logic [2:0]        count;
  logic              merge_valid;

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      waiting[k] = capture_valid[k] && !push_hot[k]
                   && !(slot_valid[0] && slot_slice[0] == 3'(k))
                   && !(slot_valid[1] && slot_slice[1] == 3'(k));
    end
  end

  // A slot reserves its own push and the one after it, so a second beat
  // always finds room behind its first. The link's ready is left out, as if
  // nothing left this cycle, so the ready pin reaches only the output stage.
  assign occupancy  = 4'(out_busy) + 4'(count) + 4'(merge_valid);
  assign after      = occupancy + 4'(push);
  assign ahead      = 4'(slot_valid[1] || slot_valid[2]) + 4'(slot_valid[0] || slot_valid[1]);
  assign space      = (after + ahead + 4'd2 <= 4'(STORE));
  assign follow     = slot_valid[0] && slot_credit[0];
  assign pick       = round_robin(pointer, waiting);

  always_comb begin
    slot_next   = 1'b0;
    credit_next = 1'b1;
    slice_next  = holder;
    holder_next = holder;
    if (!open) begin
      slot_next = 1'b0;
    end else if (follow) begin
      slot_next = space && !(|waiting);
    end else if (|waiting) begin
      slot_next   = space;
      credit_next = !capture_last[pick];
      slice_next  = pick;
      if (space && (!capture_last[pick] || holder_idle)) begin
        holder_next = pick;
      end
    end else begin
      slot_next = space && !holder_idle;
    end
  end

  // A drained slice is polled again in its drain slot, because the answer
  // arrives no earlier than the drain's push.
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      draining[k] = (slot_next && !credit_next && slice_next == 3'(k))
                    || (slot_valid[0] && !slot_credit[0] && slot_slice[0] == 3'(k))
                    || (slot_valid[1] && !slot_credit[1] && slot_slice[1] == 3'(k));
      poll[k]     = open && !(slot_next && credit_next && slice_next == 3'(k))
                    && (!capture_valid[k] || push_hot[k] || draining[k])
                    && !slice_ready[k] && !credit_1[k] && !credit_2[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_ready <= '0;
      credit_1    <= '0;
      credit_2    <= '0;
      slot_valid  <= '0;
      slot_credit <= '0;
      holder      <= '0;
      holder_idle <= 1'b0;
      pointer     <= '0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        slice_ready[k] <= (slot_next && credit_next && slice_next == 3'(k)) || poll[k];
      end
      credit_1    <= slice_ready;
      credit_2    <= credit_1;
      slot_valid  <= {slot_valid[2:0], slot_next};
      slot_credit <= {slot_credit[2:0], credit_next};
      holder      <= holder_next;
      if (holder_next != holder || (slot_next && !follow && slice_next == holder_next)) begin
        holder_idle <= 1'b0;
      end else if (slot_valid[3] && slot_credit[3] && slot_slice[3] == holder) begin
        holder_idle <= !capture_valid[holder];
      end
      if (slot_next && !follow) begin
        pointer <= slice_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_slice[0] <= slice_next;
    slot_slice[1] <= slot_slice[0];
    slot_slice[2] <= slot_slice[1];
    slot_slice[3] <= slot_slice[2];
  end

  // ---------------------------------------------------------------------------
  // Merge register
  // ---------------------------------------------------------------------------
  // The pushed beat crosses from its capture register to this channel in a
  // cycle of its own, and enters the queue or the output register at the
  // next edge.
  logic             merge_load;
  logic             merge_clk;
  logic [2:0]       merge_slice;
  logic             merge_local;
  logic             merge_last;
  logic [WIDTH-1:0] merge_data;

  logic             local_taken;
  logic             local_sent;

  // The message is offered while the slices are closed, so no slot is in
  // flight, and it is taken once after each reset.
  assign local_taken = local_offer && !local_sent && slot_valid == '0 && occupancy < 4'(STORE);
  assign merge_load  = push || local_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      local_sent  <= 1'b0;
    end else begin
      merge_valid <= merge_load;
      local_sent  <= local_sent || local_taken;
    end
  end

  clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge_load),
    .test_enable (scan_en),
    .gclk        (merge_clk)
  );

  // The agent's own message is all zero apart from its local flag.
  always_ff @(posedge merge_clk) begin
    merge_slice <= push ? push_slice : 3'd0;
    merge_local <= !push;
    merge_last  <= !push || push_last;
    merge_data  <= push_data;
  end

  // ---------------------------------------------------------------------------
  // Queue and output register
  // ---------------------------------------------------------------------------
  localparam int ENTRY = WIDTH + 5;

  logic [ENTRY-1:0] entry [QUEUE];
  logic [ENTRY-1:0] merge_message;
  logic [2:0]       write_index;
  logic [2:0]       read_index;
  logic             pop;
  logic             out_free;
  logic             from_queue;

  assign merge_message = {merge_slice, merge_local, merge_last, merge_data};
  assign pop           = out_busy && out_ready;
  assign out_free      = !out_busy || pop;
  assign from_queue    = (count != 3'd0);

  // Each register of the output stage has its next value worked out from the
  // flops both for a free and for a held output register. The link's ready
  // only chooses between the two, so it sees a mux and no adder.
  logic [2:0] count_free;
  logic [2:0] count_held;
  logic [2:0] write_free;
  logic [2:0] write_held;
  logic [2:0] read_free;

  assign count_free = count + 3'(merge_valid && from_queue) - 3'(from_queue);
  assign count_held = count + 3'(merge_valid);
  assign write_free = (merge_valid && from_queue) ? advance(write_index) : write_index;
  assign write_held = merge_valid ? advance(write_index) : write_index;
  assign read_free  = from_queue ? advance(read_index) : read_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count       <= '0;
      write_index <= '0;
      read_index  <= '0;
    end else if (out_free) begin
      count       <= count_free;
      write_index <= write_free;
      read_index  <= read_free;
    end else begin
      count       <= count_held;
      write_index <= write_held;
    end
  end

  // The valid is kept twice: out_valid drives only the pin and may stand at
  // the edge, and out_busy serves the logic here and in the agent. The keep
  // holds the two apart in synthesis.
  logic valid_next;

  assign valid_next = out_free ? (from_queue || merge_valid) : 1'b1;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_busy <= 1'b0;
    end else begin
      out_busy <= valid_next;
    end
  end

  // The entry at write_index loads every merged beat, and counts only when it
  // is enqueued, so no entry's clock enable depends on the link's ready.
  for (genvar e = 0; e < QUEUE; e++) begin : gen_entry
    logic             entry_clk;
    logic [ENTRY-1:0] message_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (merge_valid && write_index == 3'(e)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      message_q <= merge_message;
    end

    assign entry[e] = message_q;
  end

  // The output register drives the link pins, so it takes the free clock with
  // an enable. Behind a clock gate it would arrive well after the other port
  // registers.
  always_ff @(posedge clk) begin
    if (out_free && (from_queue || merge_valid)) begin
      {out_slice, out_local, out_last, out_data} <= from_queue ? entry[read_index] : merge_message;
    end
  end

endmodule
