// =============================================================================
// slice_sender.sv : top-to-slice port paced by each slice's ready
// =============================================================================
module slice_sender #(
  parameter int WIDTH = 8,
  parameter int LANES = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             open,

  // cluster side, same-cycle valid and ready
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [LANES-1:0] in_lane,
  input  logic [WIDTH-1:0] in_data,

  // slice pins, one valid a lane and a shared payload
  input  logic [LANES-1:0] slice_ready,
  output logic [LANES-1:0] slice_valid,
  output logic [WIDTH-1:0] slice_data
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
  logic             push;
  logic             from_entry;
  logic             direct;
  logic             send;

  assign push = in_valid && in_ready;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      eligible[e] = entry_valid[e] && |(entry_lane[e] & credit);
    end
    for (int e = 0; e < DEPTH; e++) begin
      chosen[e] = eligible[e] && !(|(eligible & older[e]));
    end
  end

  assign from_entry = |eligible;
  assign direct     = push && !from_entry && |(in_lane & credit);
  assign send       = from_entry || direct;

  // The beat from the pins, when it does not go at once, takes the lowest
  // free entry. in_ready is a flop, so a free entry always exists for it.
  always_comb begin
    insert = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        insert = DEPTH'(1) << e;
      end
    end
    if (!push || direct) begin
      insert = '0;
    end
  end

  assign valid_next = (entry_valid & ~chosen) | insert;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      in_ready    <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      in_ready    <= open && !(&valid_next);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic             entry_clk;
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

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (insert[e]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      lane_q <= in_lane;
      data_q <= in_data;
    end

    assign entry_lane[e] = lane_q;
    assign entry_data[e] = data_q;
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  always_comb begin
    send_lane = from_entry ? '0 : in_lane;
    send_data = from_entry ? '0 : in_data;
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

  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    slice_data <= send_data;
  end

endmodule
