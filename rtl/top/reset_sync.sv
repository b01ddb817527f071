// =============================================================================
// reset_sync.sv : core and APB reset synchronizers and distribution
// =============================================================================
module reset_sync
  import nettle_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              apb_clk,
  input  logic              apb_rst_n,

  output logic              core_rst_n,
  output logic [SLICES-1:0] slice_rst_n,
  output logic              apb_sync_rst_n
);

  logic core_rst_sync_n;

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

  // One distribution flop for the top and one beside each slice, so the whole
  // core leaves reset on the same edge.
  always_ff @(posedge clk) begin
    core_rst_n  <= core_rst_sync_n;
    slice_rst_n <= {SLICES{core_rst_sync_n}};
  end

endmodule
