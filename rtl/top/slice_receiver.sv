// =============================================================================
// slice_receiver.sv : slice-to-cluster port with a credit queue
// =============================================================================
module slice_receiver #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // slice pins
  output logic             slice_ready,
  input  logic             slice_valid,
  input  logic [WIDTH-1:0] slice_data,

  // cluster side, same-cycle valid and ready
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // Three queue entries behind the output register hold the beats of the
  // three ready cycles still in flight when out_ready falls.
  localparam int DEPTH = 3;

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------
  logic       credit_1;
  logic       credit_2;
  logic       arrival;
  logic       pop;
  logic       out_free;
  logic [1:0] count;
  logic [2:0] held;
  logic [2:0] pending;

  // A beat counts only on the ready of two cycles before, as at the slice's
  // own inputs. The ready flop counts credits rather than arrivals, so no
  // slice pin reaches it.
  assign arrival  = slice_valid && credit_2;
  assign pop      = out_valid && out_ready;
  assign out_free = !out_valid || pop;
  assign held     = 3'(out_valid && !pop) + 3'(count);
  assign pending  = 3'(credit_2) + 3'(credit_1) + 3'(slice_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_ready <= 1'b0;
      credit_1    <= 1'b0;
      credit_2    <= 1'b0;
    end else begin
      slice_ready <= (held + pending <= 3'(DEPTH));
      credit_1    <= slice_ready;
      credit_2    <= credit_1;
    end
  end

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------
  logic [WIDTH-1:0] entry [DEPTH];
  logic [1:0]       write_index;
  logic [1:0]       read_index;
  logic             from_queue;
  logic             bypass;
  logic             enqueue;
  logic             dequeue;

  assign from_queue = (count != 2'd0);
  assign bypass     = out_free && !from_queue;
  assign enqueue    = arrival && !bypass;
  assign dequeue    = out_free && from_queue;

  function automatic logic [1:0] advance(input logic [1:0] index);
    advance = (index == 2'(DEPTH - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count       <= '0;
      write_index <= '0;
      read_index  <= '0;
    end else begin
      count <= count + 2'(enqueue) - 2'(dequeue);
      if (enqueue) begin
        write_index <= advance(write_index);
      end
      if (dequeue) begin
        read_index <= advance(read_index);
      end
    end
  end

  // Entries load from the pins whenever a beat may arrive and will not go
  // straight to the output register, so no gate enable depends on the pins.
  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] beat_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (credit_2 && !bypass && write_index == 2'(e)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat_q <= slice_data;
    end

    assign entry[e] = beat_q;
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  // An empty queue passes the slice's beat straight to the output register,
  // through the only mux between a slice pin and a top flop. That keeps the
  // response path at one register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= from_queue || arrival;
    end
  end

  // The data bits drive cluster pins, so they take the free clock with an
  // enable. Behind a clock gate they would arrive well after the other port
  // registers.
  always_ff @(posedge clk) begin
    if (out_free && (from_queue || credit_2)) begin
      out_data <= from_queue ? entry[read_index] : slice_data;
    end
  end

endmodule
