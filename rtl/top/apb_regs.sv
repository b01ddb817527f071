// =============================================================================
// apb_regs.sv : APB3 register file and its core-domain crossings
// =============================================================================
module apb_regs
  import nettle_pkg::*;
(
  // APB3, apb_clk domain
  input  logic                 apb_clk,
  input  logic                 apb_rst_n,
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]          apb_paddr,       // [1:0] ignored, registers are words
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  // core domain
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 core_ready,
  output logic                 count_en,
  input  logic [31:0]          stale_grants,
  input  logic [31:0]          unexpected,
  input  logic [SLICES*32-1:0] requests
);

  localparam logic [31:0] ID_VALUE = 32'h4E54_4C32;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------
  logic count_enable;
  logic core_ready_sync;
  logic read_request;
  logic read_request_sync;
  logic read_ack;
  logic read_ack_sync;

  sync_2ff u_count_en_sync (
    .clk (clk),
    .d   (count_enable),
    .q   (count_en)
  );

  sync_2ff u_core_ready_sync (
    .clk (apb_clk),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (read_request),
    .q   (read_request_sync)
  );

  sync_2ff u_ack_sync (
    .clk (apb_clk),
    .d   (read_ack),
    .q   (read_ack_sync)
  );

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------
  logic [31:0] scratch;
  logic [9:0]  word;
  logic        is_local;
  logic        is_core;
  logic [3:0]  core_index;
  logic [31:0] local_data;
  logic [3:0]  read_index;

  assign word       = apb_paddr[11:2];
  assign is_local   = (word < 10'd4);
  assign is_core    = (word == 10'd4) || (word == 10'd5) || (word[9:3] == 7'd2);
  assign core_index = word[4] ? 4'(word[2:0]) + 4'd2 : {3'd0, word[0]};

  always_comb begin
    case (word[1:0])
      2'd0:    local_data = ID_VALUE;
      2'd1:    local_data = scratch;
      2'd2:    local_data = {31'd0, count_enable};
      default: local_data = {31'd0, core_ready_sync};
    endcase
  end

  // ---------------------------------------------------------------------------
  // Transfer control
  // ---------------------------------------------------------------------------
  logic [31:0] core_hold;
  logic        active;
  logic        start;
  logic        access_end;
  logic        pending;
  logic        core_done;
  logic        core_abort;

  // The pin is cut by the synchronized reset itself, so that no access ends
  // at the edge at which the registers enter reset.
  logic pready_q;

  assign apb_pready = pready_q && apb_rst_n;

  assign start      = apb_psel && !active;
  assign access_end = apb_psel && apb_penable && apb_pready;
  assign core_done  = pending && core_ready_sync && read_request && read_ack_sync;
  assign core_abort = pending && !core_ready_sync;

  // A transfer starts on its setup cycle, or on its first access cycle when
  // the setup cycle fell inside an APB reset. Every access ends at once
  // except a core read, which waits for the acknowledge.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      active       <= 1'b0;
      pready_q     <= 1'b0;
      apb_pslverr  <= 1'b0;
      pending      <= 1'b0;
      read_request <= 1'b0;
      read_index   <= '0;
      count_enable <= 1'b1;
    end else begin
      if (access_end) begin
        active      <= 1'b0;
        pready_q    <= 1'b0;
        apb_pslverr <= 1'b0;
      end

      if (start) begin
        active <= 1'b1;
        if (is_local) begin
          pready_q   <= 1'b1;
        end else if (!is_core || !core_ready_sync) begin
          pready_q    <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (apb_pwrite) begin
          pready_q   <= 1'b1;
        end else begin
          pending      <= 1'b1;
          read_index   <= core_index;
          read_request <= !read_ack_sync;
        end
      end

      if (core_abort) begin
        pending      <= 1'b0;
        read_request <= 1'b0;
        pready_q     <= 1'b1;
        apb_pslverr  <= 1'b1;
      end else if (core_done) begin
        pending      <= 1'b0;
        read_request <= 1'b0;
        pready_q     <= 1'b1;
      end else if (pending && !read_request && !read_ack_sync) begin
        read_request <= 1'b1;
      end

      if (access_end && apb_pwrite && word == 10'd2) begin
        count_enable <= apb_pwdata[0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------------------
  // prdata reads zero on writes and errors. A core read takes core_hold, which
  // the core domain keeps still while read_request is high. Both registers
  // meet APB pins, so they take the free clock with an enable rather than a
  // clock gate, which would put them well behind the other APB port registers.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_prdata <= '0;
    end else if (core_done) begin
      apb_prdata <= core_hold;
    end else if (start) begin
      apb_prdata <= (is_local && !apb_pwrite) ? local_data : '0;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      scratch <= '0;
    end else if (access_end && apb_pwrite && word == 10'd1) begin
      scratch <= apb_pwdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Core side of the read handshake
  // ---------------------------------------------------------------------------
  // A request left high across a core reset is answered only after it has
  // been seen low, so an access aborted by the reset never takes a late
  // acknowledge.
  logic        request_seen_low;
  logic        capture;
  logic        hold_clk;
  logic [31:0] counter_value;

  assign capture = read_request_sync && request_seen_low && core_ready && !read_ack;

  always_comb begin
    counter_value = stale_grants;
    if (read_index == 4'd1) begin
      counter_value = unexpected;
    end
    for (int k = 0; k < SLICES; k++) begin
      if (read_index == 4'(k + 2)) begin
        counter_value = requests[k*32 +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ack         <= 1'b0;
      request_seen_low <= 1'b0;
    end else if (!read_request_sync) begin
      read_ack         <= 1'b0;
      request_seen_low <= 1'b1;
    end else if (capture) begin
      read_ack <= 1'b1;
    end
  end

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    core_hold <= counter_value;
  end

endmodule
