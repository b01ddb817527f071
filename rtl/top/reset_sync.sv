// =============================================================================
// reset_sync.sv : core and APB reset synchronizers
// =============================================================================
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic apb_clk,
  input  logic apb_rst_n,

  output logic core_rst_sync_n,
  output logic core_rst_n,
  output logic apb_sync_rst_n
);

  sync_2ff u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_sync_n)
  );

  sync_2ff u_apb_sync (
    .clk (apb_clk),
    .d   (apb_rst_n),
    .q   (apb_sync_rst_n)
  );

  // Every region registers core_rst_sync_n in its own distribution flop, so
  // the whole core leaves reset on the same edge. This one serves the core
  // side of the APB registers.
  local_flop u_core_reset (
    .clk (clk),
    .d   (core_rst_sync_n),
    .q   (core_rst_n)
  );

endmodule
