// =============================================================================
// req_in.sv : request port registers, decode and write beats
// =============================================================================
module req_in
  import nettle_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ready_rst_n,
  input  logic                   open,

  // crossbar request port
  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic [ADDR_BITS-1:0]   req_addr,
  input  logic [OPCODE_BITS-1:0] req_opcode,
  input  logic [ID_BITS-1:0]     req_id,
  input  logic [BEAT_BITS-1:0]   req_data,
  input  logic [MASK_BITS-1:0]   req_mask,
  input  logic                   req_last,

  // tracker
  input  logic [ENTRY_BITS-1:0]  alloc_idx,
  input  logic [ENTRY_BITS-1:0]  free_next,
  output logic                   new_valid,
  output logic [SECTOR_BITS-1:0] new_sector,
  output logic [ID_BITS-1:0]     new_id,
  output logic                   new_read,
  output logic                   new_write,
  output logic                   new_atomic,
  output logic                   new_error,
  output logic [4:0]             new_amo,
  output logic [2:0]             new_offset,
  output logic [15:0]            new_mask,
  output logic                   new_complete,
  output logic                   beat1_valid,
  output logic [ENTRY_BITS-1:0]  beat1_idx,
  output logic [15:0]            beat1_mask,

  // register file write port
  output logic                   rf_wen,
  output logic [5:0]             rf_waddr,
  output logic [63:0]            rf_wdata_a,
  output logic [63:0]            rf_wdata_b,

  output logic                   evt_request
);

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------
  logic                   in_valid_q;
  logic [ADDR_BITS-1:0]   in_addr_q;
  logic [OPCODE_BITS-1:0] in_opcode_q;
  logic [ID_BITS-1:0]     in_id_q;
  logic [BEAT_BITS-1:0]   in_data_q;
  logic [MASK_BITS-1:0]   in_mask_q;
  logic                   in_last_q;
  logic [2:0]             ready_hist_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_addr_q   <= req_addr;
    in_opcode_q <= req_opcode;
    in_id_q     <= req_id;
    in_data_q   <= req_data;
    in_mask_q   <= req_mask;
    in_last_q   <= req_last;
  end

  // ---------------------------------------------------------------------------
  // Ready: a beat may arrive two cycles after each ready cycle
  // ---------------------------------------------------------------------------
  logic       taken;
  logic [2:0] outstanding;

  assign taken       = in_valid_q && ready_hist_q[2];
  assign outstanding = 3'(req_ready) + 3'(ready_hist_q[0]) + 3'(ready_hist_q[1]);

  // req_ready takes the reset pin itself, one edge ahead of the logic, so
  // that it is low at the edge at which the logic enters reset.
  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= open && free_next > ENTRY_BITS'(outstanding);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_hist_q <= 3'b000;
    end else begin
      ready_hist_q <= {ready_hist_q[1:0], req_ready};
    end
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------
  logic [3:0] func;
  logic       wide;
  logic       aligned;
  logic       amo_legal;

  assign func      = in_opcode_q[3:0];
  assign wide      = in_opcode_q[4];
  assign aligned   = wide ? in_addr_q[2:0] == 3'b000 : in_addr_q[1:0] == 2'b00;
  assign amo_legal = in_opcode_q[5] && func <= AMO_FADD && !(func == AMO_FADD && wide) && aligned;

  // ---------------------------------------------------------------------------
  // Beats of one request
  // ---------------------------------------------------------------------------
  logic                  cont_q;
  logic                  cont_write_q;
  logic                  cont_second_q;
  logic [ENTRY_BITS-1:0] cont_idx_q;
  logic                  first;

  assign first = !cont_q;

  assign new_valid    = taken && first;
  assign new_sector   = in_addr_q[ADDR_BITS-1:5];
  assign new_id       = in_id_q;
  assign new_read     = in_opcode_q == OP_READ;
  assign new_write    = in_opcode_q == OP_WRITE;
  assign new_atomic   = amo_legal;
  assign new_error    = !new_read && !new_write && !amo_legal;
  assign new_amo      = in_opcode_q[4:0];
  assign new_offset   = in_addr_q[4:2];
  assign new_mask     = in_mask_q;
  assign new_complete = !new_write || in_last_q;

  assign beat1_valid = taken && !first && cont_write_q && cont_second_q;
  assign beat1_idx   = cont_idx_q;
  assign beat1_mask  = in_mask_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cont_q        <= 1'b0;
      cont_write_q  <= 1'b0;
      cont_second_q <= 1'b0;
      cont_idx_q    <= '0;
    end else if (taken) begin
      if (first) begin
        cont_q        <= !in_last_q;
        cont_write_q  <= new_write;
        cont_second_q <= 1'b1;
        cont_idx_q    <= alloc_idx;
      end else begin
        cont_q        <= !in_last_q;
        cont_second_q <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Request data into the register files, row {beat, entry}
  // ---------------------------------------------------------------------------
  assign rf_wen     = (new_valid && (new_write || new_atomic)) || beat1_valid;
  assign rf_waddr   = first ? {1'b0, alloc_idx} : {1'b1, cont_idx_q};
  assign rf_wdata_a = in_data_q[63:0];
  assign rf_wdata_b = in_data_q[127:64];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_request <= 1'b0;
    end else begin
      evt_request <= new_valid;
    end
  end

endmodule
