// =============================================================================
// atomic_unit_tb.sv : unit bench of atomic_unit against model vectors
// =============================================================================
`timescale 1ns / 1ps

module atomic_unit_tb;

  localparam int FIELDS       = 6;
  localparam int MAX_VECTORS  = 40000;
  localparam int LATENCY      = 3;
  localparam int REPORT_LIMIT = 10;

  // vector fields
  localparam int FIELD_OPCODE   = 0;
  localparam int FIELD_OLD      = 1;
  localparam int FIELD_OPERAND  = 2;
  localparam int FIELD_COMPARE  = 3;
  localparam int FIELD_NEW      = 4;

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic [5:0]  in_opcode;
  logic [63:0] in_old;
  logic [63:0] in_operand;
  logic [63:0] in_compare;
  logic        out_valid;
  logic [63:0] out_new;

  atomic_unit dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_opcode  (in_opcode),
    .in_old     (in_old),
    .in_operand (in_operand),
    .in_compare (in_compare),
    .out_valid  (out_valid),
    .out_new    (out_new)
  );

  initial clk = 1'b0;
  always #0.5555 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Vector store
  // ---------------------------------------------------------------------------
  logic [63:0] vector_words [FIELDS*MAX_VECTORS];
  int          vector_count;
  string       vector_file;

  // ---------------------------------------------------------------------------
  // Expected outputs, one entry per cycle in flight
  // ---------------------------------------------------------------------------
  logic        history_valid [LATENCY];
  int          history_index [LATENCY];
  int          checked;
  int          errors;
  longint      cycles;

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("atomic_unit_tb: %s", message);
    end
  endtask

  // At a falling edge, check the output against the operation driven three cycles earlier.
  task automatic check_output();
    int index;

    if (!rst_n) begin
      for (int slot = 0; slot < LATENCY; slot++) begin
        history_valid[slot] = 1'b0;
      end
    end

    if (out_valid !== history_valid[LATENCY-1]) begin
      fail($sformatf("cycle %0d: out_valid %b, expected %b", cycles, out_valid, history_valid[LATENCY-1]));
    end else if (history_valid[LATENCY-1]) begin
      index = history_index[LATENCY-1];
      if (out_new !== vector_words[FIELDS*index+FIELD_NEW]) begin
        fail($sformatf("vector %0d opcode %02h old %016h operand %016h compare %016h: new %016h, expected %016h",
                       index, vector_words[FIELDS*index+FIELD_OPCODE][5:0], vector_words[FIELDS*index+FIELD_OLD],
                       vector_words[FIELDS*index+FIELD_OPERAND], vector_words[FIELDS*index+FIELD_COMPARE],
                       out_new, vector_words[FIELDS*index+FIELD_NEW]));
      end
      checked++;
    end

    for (int slot = LATENCY - 1; slot > 0; slot--) begin
      history_valid[slot] = history_valid[slot-1];
      history_index[slot] = history_index[slot-1];
    end
    history_valid[0] = 1'b0;
    history_index[0] = 0;
  endtask

  task automatic drive_idle(input logic valid);
    in_valid   = valid;
    in_opcode  = {1'b1, 5'($urandom)};
    in_old     = {$urandom, $urandom};
    in_operand = {$urandom, $urandom};
    in_compare = {$urandom, $urandom};
  endtask

  task automatic drive_vector(input int index);
    in_valid         = 1'b1;
    in_opcode        = vector_words[FIELDS*index+FIELD_OPCODE][5:0];
    in_old           = vector_words[FIELDS*index+FIELD_OLD];
    in_operand       = vector_words[FIELDS*index+FIELD_OPERAND];
    in_compare       = vector_words[FIELDS*index+FIELD_COMPARE];
    history_valid[0] = 1'b1;
    history_index[0] = index;
  endtask

  task automatic next_cycle();
    @(negedge clk);
    cycles++;
    check_output();
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  initial begin
    int seed;
    int gap_percent;
    int reset_at;

    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/atomic_vectors.hex";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // An opcode word of all ones marks the first unused entry.
    for (int word = 0; word < FIELDS * MAX_VECTORS; word++) begin
      vector_words[word] = '1;
    end
    $readmemh(vector_file, vector_words);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && vector_words[FIELDS*vector_count] != '1) begin
      vector_count++;
    end
    if (vector_count == MAX_VECTORS) begin
      fail($sformatf("%s: more than %0d vectors", vector_file, MAX_VECTORS - 1));
    end
    for (int field = 1; field < FIELDS; field++) begin
      if (vector_count < MAX_VECTORS && vector_words[FIELDS*vector_count+field] != '1) begin
        fail($sformatf("%s: last vector is incomplete", vector_file));
      end
    end
    for (int index = 0; index < vector_count; index++) begin
      if (vector_words[FIELDS*index+FIELD_OPCODE][63:6] != 58'd0 || vector_words[FIELDS*index+FIELD_OPCODE][5] != 1'b1) begin
        fail($sformatf("%s: vector %0d has opcode %0h", vector_file, index, vector_words[FIELDS*index+FIELD_OPCODE]));
      end
    end
    if (vector_count == 0) begin
      fail($sformatf("%s: no vectors read", vector_file));
    end
    $display("atomic_unit_tb: %0d vectors from %s", vector_count, vector_file);

    for (int slot = 0; slot < LATENCY; slot++) begin
      history_valid[slot] = 1'b0;
      history_index[slot] = 0;
    end
    checked = 0;
    cycles  = 0;

    // reset, with valid operations offered to prove they are dropped
    rst_n = 1'b0;
    drive_idle(1'b1);
    repeat (4) begin
      next_cycle();
      drive_idle(1'b1);
    end

    // first half back to back, second half with random gaps
    reset_at = vector_count / 2;
    for (int index = 0; index < vector_count; index++) begin
      next_cycle();

      // Two unchecked operations follow the last vector, so every stage holds one when reset is asserted.
      if (index == reset_at) begin
        repeat (2) begin
          drive_idle(1'b1);
          next_cycle();
        end
        rst_n = 1'b0;
        repeat (2) begin
          drive_idle(1'b1);
          next_cycle();
        end
      end

      rst_n = 1'b1;
      gap_percent = (index < reset_at) ? 0 : 40;
      while ($urandom_range(99) < gap_percent) begin
        drive_idle(1'b0);
        next_cycle();
      end
      drive_vector(index);
    end

    // drain
    next_cycle();
    drive_idle(1'b0);
    repeat (LATENCY + 2) begin
      next_cycle();
      drive_idle(1'b0);
    end

    if (checked != vector_count) begin
      fail($sformatf("%0d results checked, %0d vectors", checked, vector_count));
    end
    $display("atomic_unit_tb: %0d vectors checked in %0d cycles, %0d errors", checked, cycles, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "atomic_unit_tb: %0d errors", errors);
    end
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------
  initial begin
    #(4.0 * 1.111 * MAX_VECTORS + 1000.0);
    $display("BENCH FAIL");
    $fatal(1, "atomic_unit_tb: watchdog expired after %0d cycles", cycles);
  end

endmodule
