// =============================================================================
// rsp_out.sv : response beat queue and port register
// =============================================================================
module rsp_out
  import nettle_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // crossbar response port
  output logic                       rsp_valid,
  input  logic                       rsp_ready,
  output logic [ID_BITS-1:0]         rsp_id,
  output logic [RSP_OPCODE_BITS-1:0] rsp_opcode,
  output logic [BEAT_BITS-1:0]       rsp_data,
  output logic                       rsp_last,

  // beats from DP1
  input  logic                       enq0,
  input  logic                       enq1,
  input  logic [ID_BITS-1:0]         enq_id,
  input  logic [RSP_OPCODE_BITS-1:0] enq_opcode,
  input  logic [BEAT_BITS-1:0]       enq_data0,
  input  logic [BEAT_BITS-1:0]       enq_data1,

  output logic                       depart
);

  // Eight slots cover a beat from its reservation at LK to its departure:
  // four cycles to DP1, up to two in the queue, one for the credit to return.
  localparam int DEPTH = 8;

  // ---------------------------------------------------------------------------
  // Ready register
  // ---------------------------------------------------------------------------
  logic ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= rsp_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------
  logic [BEAT_BITS-1:0]       slot_data   [DEPTH];
  logic [ID_BITS-1:0]         slot_id     [DEPTH];
  logic [RSP_OPCODE_BITS-1:0] slot_opcode [DEPTH];
  logic [DEPTH-1:0]           slot_last;
  logic [2:0]                 wr_q;
  logic [DEPTH-1:0]           rd_hot_q;
  logic [3:0]                 count_q;
  logic [BEAT_BITS-1:0]       head_data;
  logic [ID_BITS-1:0]         head_id;
  logic [RSP_OPCODE_BITS-1:0] head_opcode;
  logic                       head_last;

  logic       load;
  logic       from_queue;
  logic       push0;
  logic       push1;
  logic [2:0] push1_pos;

  // Valid may be high only two cycles after a ready cycle, so the port
  // register loads a beat only when the registered ready was high.
  assign from_queue = count_q != 4'd0;
  assign load       = ready_q && (from_queue || enq0);
  assign push0      = enq0 && !(load && !from_queue);
  assign push1      = enq1;
  assign push1_pos  = push0 ? wr_q + 3'd1 : wr_q;
  assign depart     = load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_q     <= '0;
      rd_hot_q <= DEPTH'(1);
      count_q  <= '0;
    end else begin
      wr_q    <= wr_q + 3'(push0) + 3'(push1);
      count_q <= count_q + 4'(push0) + 4'(push1) - 4'(load && from_queue);
      if (load && from_queue) begin
        rd_hot_q <= {rd_hot_q[DEPTH-2:0], rd_hot_q[DEPTH-1]};
      end
    end
  end

  always_comb begin
    head_data   = '0;
    head_id     = '0;
    head_opcode = '0;
    head_last   = 1'b0;
    for (int k = 0; k < DEPTH; k++) begin
      head_data   = head_data   | ({BEAT_BITS{rd_hot_q[k]}} & slot_data[k]);
      head_id     = head_id     | ({ID_BITS{rd_hot_q[k]}} & slot_id[k]);
      head_opcode = head_opcode | ({RSP_OPCODE_BITS{rd_hot_q[k]}} & slot_opcode[k]);
      head_last   = head_last   | (rd_hot_q[k] & slot_last[k]);
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_slot
    logic                       write0;
    logic                       write1;
    logic                       slot_gclk;
    logic [BEAT_BITS-1:0]       data_q;
    logic [ID_BITS-1:0]         id_q;
    logic [RSP_OPCODE_BITS-1:0] opcode_q;
    logic                       last_q;

    assign write0 = push0 && wr_q == 3'(k);
    assign write1 = push1 && push1_pos == 3'(k);

    clock_gate u_cg_slot (
      .clk         (clk),
      .enable      (write0 || write1),
      .test_enable (scan_en),
      .gclk        (slot_gclk)
    );

    always_ff @(posedge slot_gclk) begin
      id_q     <= enq_id;
      data_q   <= write0 ? enq_data0 : enq_data1;
      opcode_q <= write0 ? enq_opcode : RSP_READ;
      last_q   <= write0 ? !enq1 : 1'b1;
    end

    assign slot_id[k]     = id_q;
    assign slot_data[k]   = data_q;
    assign slot_opcode[k] = opcode_q;
    assign slot_last[k]   = last_q;
  end

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid  <= 1'b0;
      rsp_id     <= '0;
      rsp_opcode <= '0;
      rsp_last   <= 1'b0;
    end else begin
      rsp_valid <= load;
      if (load) begin
        rsp_id     <= from_queue ? head_id : enq_id;
        rsp_opcode <= from_queue ? head_opcode : enq_opcode;
        rsp_last   <= from_queue ? head_last : !enq1;
      end
    end
  end

  // The data bits take the free clock with an enable, not a clock gate: a
  // gate's branch put these port registers 175 ps behind the others at the
  // slow corner, against a 55.6 ps window for port registers (run S10).
  always_ff @(posedge clk) begin
    if (load) begin
      rsp_data <= from_queue ? head_data : enq_data0;
    end
  end

endmodule
