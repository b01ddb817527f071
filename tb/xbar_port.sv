// =============================================================================
// xbar_port.sv : crossbar request driver and response monitor
// =============================================================================
`timescale 1ns/1ps
module xbar_port
  import nettle_pkg::*;
  import nettle_tb_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_window,
  input  logic                 restart,
  input  int                   slice,

  output logic                 req_valid,
  input  logic                 req_ready,
  output logic [ADDR_BITS-1:0] req_addr,
  output logic [5:0]           req_opcode,
  output logic [ID_BITS-1:0]   req_id,
  output logic [127:0]         req_data,
  output logic [15:0]          req_mask,
  output logic                 req_last,

  input  logic                 rsp_valid,
  output logic                 rsp_ready,
  input  logic [ID_BITS-1:0]   rsp_id,
  input  logic [1:0]           rsp_opcode,
  input  logic [127:0]         rsp_data,
  input  logic                 rsp_last,

  output logic                 busy
);

  request_t           current;
  logic               beat;
  logic               gap;                // idle cycle before the next request
  logic               pause;              // idle cycle between the beats of a write
  int                 read_in_progress;
  logic               verbose;

  // response beat offered and not taken, which must stay as it is
  logic               held;
  logic [ID_BITS-1:0] held_id;
  logic [1:0]         held_opcode;
  logic [127:0]       held_data;
  logic               held_last;

  initial begin
    req_valid        = 1'b0;
    req_addr         = '0;
    req_opcode       = '0;
    req_id           = '0;
    req_data         = '0;
    req_mask         = '0;
    req_last         = 1'b0;
    rsp_ready        = 1'b0;
    busy             = 1'b0;
    beat             = 1'b0;
    gap              = 1'b0;
    pause            = 1'b0;
    current          = '0;
    read_in_progress = -1;
    verbose          = $test$plusargs("verbose");
    held             = 1'b0;
    held_id          = '0;
    held_opcode      = '0;
    held_data        = '0;
    held_last        = 1'b0;
  end

  always @(posedge clk) begin
    // ---------------------------------------------------------------------
    // Response monitor
    // ---------------------------------------------------------------------
    if (held && !reset_window) begin
      if (!rsp_valid)
        fail($sformatf("slice %0d: rsp_valid withdrawn before rsp_ready", slice));
      else if (rsp_id != held_id || rsp_opcode != held_opcode || rsp_data != held_data || rsp_last != held_last)
        fail($sformatf("slice %0d: response beat changed while rsp_ready was low", slice));
    end
    if (rsp_valid && !reset_window && read_in_progress < 0)
      scoreboard::response_seen(slice, rsp_id);
    if (verbose && rsp_valid && rsp_ready)
      note($sformatf("slice %0d rsp id %0d opcode %0d last %0d data %h", slice, rsp_id, rsp_opcode, rsp_last, rsp_data));
    if (verbose && req_valid && req_ready)
      note($sformatf("slice %0d req id %0d opcode %h addr %h last %0d", slice, req_id, req_opcode, req_addr, req_last));
    if (rsp_valid && rsp_ready)
      read_in_progress = scoreboard::response_beat(slice, rsp_id, rsp_opcode, rsp_data, rsp_last, read_in_progress);
    if (reset_window)
      read_in_progress = -1;

    held        = rsp_valid && !rsp_ready;
    held_id     = rsp_id;
    held_opcode = rsp_opcode;
    held_data   = rsp_data;
    held_last   = rsp_last;
    rsp_ready  <= !reset_window && $urandom_range(99) >= response_stall_percent;

    // ---------------------------------------------------------------------
    // Request driver
    // ---------------------------------------------------------------------
    if (busy && req_valid && req_ready) begin
      if (current.opcode == OP_WRITE && !beat) begin
        beat  = 1'b1;
        pause = $urandom_range(99) < request_gap_percent;
      end else begin
        scoreboard::request_taken(slice, current);
        busy = 1'b0;
        gap  = $urandom_range(99) < request_gap_percent;
      end
    end
    if (restart)
      beat = 1'b0;

    if (!busy && !gap && request_queue[slice].size() != 0) begin
      current = request_queue[slice].pop_front();
      busy    = 1'b1;
      beat    = 1'b0;
    end
    gap = 1'b0;

    req_valid  <= busy && !pause;
    pause       = 1'b0;
    req_addr   <= current.addr;
    req_opcode <= current.opcode;
    req_id     <= current.id;
    if (current.opcode == OP_WRITE) begin
      req_data <= beat ? current.data[255:128] : current.data[127:0];
      req_mask <= beat ? current.mask[31:16] : current.mask[15:0];
      req_last <= beat;
    end else begin
      req_data <= current.data[127:0];
      req_mask <= current.mask[15:0];
      req_last <= 1'b1;
    end
  end

endmodule
