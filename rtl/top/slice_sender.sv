// =============================================================================
// slice_sender.sv : top-to-slice port paced by each slice's ready
// =============================================================================
module slice_sender #(
  parameter int WIDTH = 8,
  parameter int LANES = 1,
  parameter int DEPTH  = 1,
  parameter bit STAGE  = 1'b0,
  parameter int COPIES = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ready_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             scan_en,       // unread without STAGE
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             open,

  // cluster side, same-cycle valid and ready
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [LANES-1:0] in_lane,
  input  logic [WIDTH-1:0] in_data,

  // slice pins, one valid a lane and a payload shared by each group of lanes
  input  logic [LANES-1:0]        slice_ready,
  output logic [LANES-1:0]        slice_valid,
  output logic [COPIES*WIDTH-1:0] slice_data
);

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------
  // credit is the slice's ready one cycle late, so a beat loaded into the
  // output register on it reaches the slice two cycles after that ready.
  logic [LANES-1:0] credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      credit <= slice_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Cluster-side beat
  // ---------------------------------------------------------------------------
  // With STAGE set, a beat taken at the pins is registered first and routed
  // in the next cycle, so the pins reach only this register and in_ready.
  // Every register that meets a cluster pin runs on the free clock with an
  // enable, because a clock gate's branch puts it well behind the other port
  // registers. Without the stage the entries and the output register meet
  // the pins as well, and only with it do they keep their clock gates.
  logic             take;
  logic             beat_valid;
  logic [LANES-1:0] beat_lane;
  logic [WIDTH-1:0] beat_data;

  logic             accept;

  assign take = in_valid && accept;

  if (STAGE) begin : gen_stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beat_valid <= 1'b0;
      end else begin
        beat_valid <= take;
      end
    end

    always_ff @(posedge clk) begin
      if (accept) begin
        beat_lane <= in_lane;
        beat_data <= in_data;
      end
    end
  end else begin : gen_direct
    assign beat_valid = take;
    assign beat_lane  = in_lane;
    assign beat_data  = in_data;
  end

  // ---------------------------------------------------------------------------
  // Waiting entries
  // ---------------------------------------------------------------------------
  // A beat waits here while its slice has no credit. Each cycle the oldest
  // beat whose slice has credit goes, so one slow slice holds up only its own
  // beats and each slice still gets its beats in order. older[e][f] is set
  // when entry f is older than entry e.
  logic [DEPTH-1:0] entry_valid;
  logic [LANES-1:0] entry_lane [DEPTH];
  logic [WIDTH-1:0] entry_data [DEPTH];
  logic [DEPTH-1:0] older [DEPTH];
  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] chosen;
  logic [DEPTH-1:0] insert;
  logic [DEPTH-1:0] valid_next;
  logic [LANES-1:0] send_lane;
  logic [WIDTH-1:0] send_data;
  logic             from_entry;
  logic             direct;
  logic             send;
  logic             room;

  function automatic int unsigned ones(input logic [DEPTH-1:0] bits);
    ones = 0;
    for (int e = 0; e < DEPTH; e++) begin
      ones = ones + int'(bits[e]);
    end
  endfunction

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      eligible[e] = entry_valid[e] && |(entry_lane[e] & credit);
    end
    for (int e = 0; e < DEPTH; e++) begin
      chosen[e] = eligible[e] && !(|(eligible & older[e]));
    end
  end

  assign from_entry = |eligible;
  assign direct     = beat_valid && !from_entry && |(beat_lane & credit);
  assign send       = from_entry || direct;

  // The beat, when it does not go at once, takes the lowest free entry.
  // in_ready is a flop, so a free entry always exists for it.
  always_comb begin
    insert = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        insert = DEPTH'(1) << e;
      end
    end
    if (!beat_valid || direct) begin
      insert = '0;
    end
  end

  assign valid_next = (entry_valid & ~chosen) | insert;

  // A staged beat taken now still needs an entry in the next cycle, so the
  // ready for the cycle after that counts one whenever the ready was high.
  // Counting the beat itself would bring the pins back into in_ready.
  if (STAGE) begin : gen_staged_room
    assign room = accept ? (ones(valid_next) < DEPTH - 1) : (ones(valid_next) < DEPTH);
  end else begin : gen_direct_room
    assign room = !(&valid_next);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= valid_next;
    end
  end

  // The ready is kept twice: in_ready drives only the pin and may stand at
  // the edge, and accept serves the logic here. The keep holds the two apart
  // in synthesis. in_ready takes the synchronizer's reset, one edge ahead of
  // the logic's, so that the pin is low at the edge at which the logic
  // enters reset.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= open && room;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept <= 1'b0;
    end else begin
      accept <= open && room;
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic [LANES-1:0] lane_q;
    logic [WIDTH-1:0] data_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        older[e] <= '0;
      end else if (insert[e]) begin
        older[e] <= entry_valid & ~chosen;
      end else begin
        older[e] <= older[e] & ~insert;
      end
    end

    if (STAGE) begin : gen_gated
      logic entry_clk;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (insert[e]),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        lane_q <= beat_lane;
        data_q <= beat_data;
      end
    end else begin : gen_enabled
      always_ff @(posedge clk) begin
        if (insert[e]) begin
          lane_q <= beat_lane;
          data_q <= beat_data;
        end
      end
    end

    assign entry_lane[e] = lane_q;
    assign entry_data[e] = data_q;
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  always_comb begin
    send_lane = from_entry ? '0 : beat_lane;
    send_data = from_entry ? '0 : beat_data;
    for (int e = 0; e < DEPTH; e++) begin
      if (chosen[e]) begin
        send_lane = send_lane | entry_lane[e];
        send_data = send_data | entry_data[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= '0;
    end else begin
      slice_valid <= send ? (send_lane & credit) : '0;
    end
  end

  // With COPIES above one, each group of LANES/COPIES lanes has its own copy
  // of the payload register, which stands among its slices. The keep holds the
  // copies apart in synthesis.
  if (STAGE) begin : gen_gated_out
    logic out_clk;

    clock_gate u_out_gate (
      .clk         (clk),
      .enable      (send),
      .test_enable (scan_en),
      .gclk        (out_clk)
    );

    for (genvar c = 0; c < COPIES; c++) begin : gen_copy
      (* keep *)
      always_ff @(posedge out_clk) begin
        slice_data[c*WIDTH +: WIDTH] <= send_data;
      end
    end
  end else begin : gen_enabled_out
    for (genvar c = 0; c < COPIES; c++) begin : gen_copy
      (* keep *)
      always_ff @(posedge clk) begin
        if (send) begin
          slice_data[c*WIDTH +: WIDTH] <= send_data;
        end
      end
    end
  end

endmodule
