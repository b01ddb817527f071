// =============================================================================
// local_flop.sv : one register copy kept apart from its twins
// =============================================================================
module local_flop (
  input  logic clk,
  input  logic d,
  output logic q
);

  // Synthesis merges registers that share their input, which would leave one
  // copy to serve the whole die. The keep on the register itself (a keep on
  // the net is not enough) holds each region's copy, placed beside its loads.
  (* keep *)
  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
