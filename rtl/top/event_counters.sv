// =============================================================================
// event_counters.sv : slice event counters for the APB registers
// =============================================================================
module event_counters
  import nettle_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 count_en,

  input  logic [SLICES-1:0]    evt_request,
  input  logic [SLICES-1:0]    evt_stale_grant,
  input  logic [SLICES-1:0]    evt_unexpected,
  input  logic                 link_unexpected,
  input  logic                 link_stale,

  output logic [31:0]          stale_grants,
  output logic [31:0]          unexpected,
  output logic [SLICES*32-1:0] requests
);

  function automatic logic [3:0] ones(input logic [SLICES:0] bits);
    ones = '0;
    for (int k = 0; k <= SLICES; k++) begin
      ones = ones + 4'(bits[k]);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Event registers
  // ---------------------------------------------------------------------------
  // Events cross the column in two register stages: the first stands by its
  // slice, the second beside the counters, so neither cycle carries the whole
  // height of the cluster and logic as well. Every evt_* input is held low
  // while the core is in reset, which flushes both stages, so they need no
  // reset of their own (and no reset wire runs out to the slices).
  logic [SLICES-1:0] request_event;
  logic [SLICES:0]   stale_event;
  logic [SLICES:0]   unexpected_event;
  logic [SLICES-1:0] request_seen;
  logic [SLICES:0]   stale_seen;
  logic [SLICES:0]   unexpected_seen;

  always_ff @(posedge clk) begin
    request_event    <= evt_request;
    stale_event      <= {link_stale, evt_stale_grant};
    unexpected_event <= {link_unexpected, evt_unexpected};
    request_seen     <= request_event;
    stale_seen       <= stale_event;
    unexpected_seen  <= unexpected_event;
  end

  // ---------------------------------------------------------------------------
  // Saturating error counters
  // ---------------------------------------------------------------------------
  // The number of events in a cycle is registered beside the adders, which
  // load it, so the second event stage may stand anywhere on the way. The
  // step registers are the third stage, and are cleared with the counters so
  // that an event from before a short reset is never counted after it.
  logic [3:0]  stale_step;
  logic [3:0]  unexpected_step;
  logic [32:0] stale_sum;
  logic [32:0] unexpected_sum;
  logic        stale_load;
  logic        unexpected_load;
  logic        stale_clk;
  logic        unexpected_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_step      <= '0;
      unexpected_step <= '0;
    end else begin
      stale_step      <= ones(stale_seen);
      unexpected_step <= ones(unexpected_seen);
    end
  end

  assign stale_sum       = {1'b0, stale_grants} + 33'(stale_step);
  assign unexpected_sum  = {1'b0, unexpected} + 33'(unexpected_step);

  // The gates open during reset, so the synchronous clear reaches the counters.
  assign stale_load      = !rst_n || (count_en && stale_step != '0);
  assign unexpected_load = !rst_n || (count_en && unexpected_step != '0);

  clock_gate u_stale_gate (
    .clk         (clk),
    .enable      (stale_load),
    .test_enable (scan_en),
    .gclk        (stale_clk)
  );

  always_ff @(posedge stale_clk) begin
    if (!rst_n) begin
      stale_grants <= '0;
    end else begin
      stale_grants <= stale_sum[32] ? '1 : stale_sum[31:0];
    end
  end

  clock_gate u_unexpected_gate (
    .clk         (clk),
    .enable      (unexpected_load),
    .test_enable (scan_en),
    .gclk        (unexpected_clk)
  );

  always_ff @(posedge unexpected_clk) begin
    if (!rst_n) begin
      unexpected <= '0;
    end else begin
      unexpected <= unexpected_sum[32] ? '1 : unexpected_sum[31:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Wrapping request counters
  // ---------------------------------------------------------------------------
  for (genvar k = 0; k < SLICES; k++) begin : gen_requests
    logic [31:0] count;
    logic        request_load;
    logic        request_clk;

    assign request_load = !rst_n || (count_en && request_seen[k]);

    clock_gate u_request_gate (
      .clk         (clk),
      .enable      (request_load),
      .test_enable (scan_en),
      .gclk        (request_clk)
    );

    always_ff @(posedge request_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign requests[k*32 +: 32] = count;
  end

endmodule
