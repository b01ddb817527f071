// =============================================================================
// nettle_tb_pkg.sv : testbench types, reference arithmetic and scoreboard
// =============================================================================
`timescale 1ns/1ps
package nettle_tb_pkg;
  import nettle_pkg::*;

  typedef logic [255:0]           sector_data_t;
  typedef logic [SECTOR_BITS-1:0] sector_t;
  typedef logic [ADDR_BITS-1:0]   address_list_t[$];
  typedef longint                 cycle_list_t[$];

  typedef enum logic [1:0] {
    KIND_READ,
    KIND_WRITE,
    KIND_ATOMIC,
    KIND_ERROR
  } kind_t;

  // one crossbar request as the bench issues it
  typedef struct packed {
    logic [ADDR_BITS-1:0] addr;
    logic [5:0]           opcode;
    logic [ID_BITS-1:0]   id;
    logic [255:0]         data;           // the sector of a write, or an atomic's beat in [127:0]
    logic [31:0]          mask;           // write byte mask, byte i of the sector
  } request_t;

  // one write or atomic in a sector's arrival order
  typedef struct packed {
    logic         atomic;
    logic [5:0]   opcode;
    logic [4:0]   offset;
    logic [63:0]  operand;
    logic [63:0]  compare;
    logic [255:0] data;
    logic [31:0]  mask;
  } sector_op_t;

  // a request taken at the west pin and not yet answered
  typedef struct packed {
    sector_t      sector;
    kind_t        kind;
    logic [5:0]   opcode;
    logic [4:0]   offset;
    int           position;
    longint       taken_cycle;
    logic         first_seen;
    logic         beat_one_due;
    logic [127:0] beat_zero;
  } pending_t;

  // ===========================================================================
  // Run control
  // ===========================================================================
  localparam int ERROR_LIMIT = 20;

  int     error_count = 0;
  longint cycle       = 0;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  // ===========================================================================
  // Reference arithmetic
  // ===========================================================================
  // The larger pure functions carry Verilator's no_inline_task pragma. Without
  // it every call site gets its own copy, and the model takes minutes longer
  // to compile.
  localparam logic [31:0] FP32_QNAN = 32'h7FC0_0000;

  // Binary32 add, round to nearest even, denormal inputs and results flushed
  // to zero with their sign. A sum below the normal range is exact, so the
  // flush needs no rounding of its own.
  function automatic logic [31:0] fp32_add(logic [31:0] a, logic [31:0] b);
    /*verilator no_inline_task*/
    logic        sign_a, sign_b, sign_r;
    int          exp_a, exp_b, exp_r, shift, lead;
    logic [23:0] man_a, man_b;
    logic [51:0] larger, smaller, sum;
    logic        sticky, guard, rest;
    logic [24:0] rounded;
    logic [31:0] swap;

    // specials
    if ((a[30:23] == 8'hFF && a[22:0] != 0) || (b[30:23] == 8'hFF && b[22:0] != 0))
      return FP32_QNAN;
    if (a[30:23] == 8'hFF && b[30:23] == 8'hFF)
      return (a[31] == b[31]) ? a : FP32_QNAN;
    if (a[30:23] == 8'hFF)
      return a;
    if (b[30:23] == 8'hFF)
      return b;

    // flush denormal inputs
    if (a[30:23] == 0)
      a = {a[31], 31'b0};
    if (b[30:23] == 0)
      b = {b[31], 31'b0};
    if (a[30:0] == 0 && b[30:0] == 0)
      return {a[31] & b[31], 31'b0};
    if (a[30:0] == 0)
      return b;
    if (b[30:0] == 0)
      return a;

    // larger magnitude first
    if (b[30:0] > a[30:0]) begin
      swap = a;
      a    = b;
      b    = swap;
    end
    sign_a = a[31];
    sign_b = b[31];
    exp_a  = int'(a[30:23]);
    exp_b  = int'(b[30:23]);
    man_a  = {1'b1, a[22:0]};
    man_b  = {1'b1, b[22:0]};

    // align with 26 guard bits and a sticky bit
    larger  = {2'b0, man_a, 26'b0};
    smaller = {2'b0, man_b, 26'b0};
    shift = exp_a - exp_b;
    if (shift > 51) begin
      sticky  = 1'b1;
      smaller = '0;
    end else begin
      sticky  = (smaller & ((52'd1 << shift) - 52'd1)) != 0;
      smaller = smaller >> shift;
    end
    smaller[0] = smaller[0] | sticky;

    if (sign_a == sign_b)
      sum = larger + smaller;
    else
      sum = larger - smaller;
    if (sum == 0)
      return 32'h0000_0000;
    sign_r = sign_a;

    // normalize to the leading one at bit 49
    lead = 0;
    for (int bit_index = 51; bit_index >= 0; bit_index--) begin
      if (sum[bit_index]) begin
        lead = bit_index;
        break;
      end
    end
    exp_r = exp_a + lead - 49;
    if (lead > 49) begin
      sticky = (sum & ((52'd1 << (lead - 49)) - 52'd1)) != 0;
      sum    = sum >> (lead - 49);
      sum[0] = sum[0] | sticky;
    end else begin
      sum = sum << (49 - lead);
    end

    // round to nearest even
    guard   = sum[25];
    rest    = sum[24:0] != 0;
    rounded = {1'b0, sum[49:26]};
    if (guard && (rest || rounded[0]))
      rounded = rounded + 25'd1;
    if (rounded[24]) begin
      rounded = rounded >> 1;
      exp_r   = exp_r + 1;
    end

    if (exp_r >= 255)
      return {sign_r, 8'hFF, 23'b0};
    if (exp_r <= 0)
      return {sign_r, 31'b0};
    return {sign_r, exp_r[7:0], rounded[22:0]};
  endfunction

  function automatic logic is_legal(logic [5:0] opcode, logic [ADDR_BITS-1:0] addr);
    if (opcode == OP_READ || opcode == OP_WRITE)
      return 1'b1;
    if (!opcode[5] || opcode[3:0] > AMO_FADD)
      return 1'b0;
    if (opcode[3:0] == AMO_FADD && opcode[4])
      return 1'b0;
    if (opcode[4])
      return addr[2:0] == 3'b000;
    return addr[1:0] == 2'b00;
  endfunction

  function automatic kind_t kind_of(logic [5:0] opcode, logic [ADDR_BITS-1:0] addr);
    if (!is_legal(opcode, addr))
      return KIND_ERROR;
    if (opcode == OP_READ)
      return KIND_READ;
    if (opcode == OP_WRITE)
      return KIND_WRITE;
    return KIND_ATOMIC;
  endfunction

  // new value of one atomic at its width
  function automatic logic [63:0] atomic_result(logic [5:0] opcode, logic [63:0] old_value,
                                                logic [63:0] operand, logic [63:0] compare);
    /*verilator no_inline_task*/
    logic        wide;
    logic [63:0] result;
    wide = opcode[4];
    if (!wide) begin
      old_value = {32'b0, old_value[31:0]};
      operand   = {32'b0, operand[31:0]};
      compare   = {32'b0, compare[31:0]};
    end
    case (opcode[3:0])
      AMO_ADD:  result = old_value + operand;
      AMO_SMIN: result = wide ? (($signed(old_value) < $signed(operand)) ? old_value : operand)
                              : (($signed(old_value[31:0]) < $signed(operand[31:0])) ? old_value : operand);
      AMO_SMAX: result = wide ? (($signed(old_value) > $signed(operand)) ? old_value : operand)
                              : (($signed(old_value[31:0]) > $signed(operand[31:0])) ? old_value : operand);
      AMO_UMIN: result = (old_value < operand) ? old_value : operand;
      AMO_UMAX: result = (old_value > operand) ? old_value : operand;
      AMO_AND:  result = old_value & operand;
      AMO_OR:   result = old_value | operand;
      AMO_XOR:  result = old_value ^ operand;
      AMO_EXCH: result = operand;
      AMO_CAS:  result = (old_value == compare) ? operand : old_value;
      AMO_FADD: result = {32'b0, fp32_add(old_value[31:0], operand[31:0])};
      default:  result = old_value;
    endcase
    if (!wide)
      result[63:32] = '0;
    return result;
  endfunction

  function automatic logic [63:0] atomic_old(sector_op_t op, sector_data_t value);
    /*verilator no_inline_task*/
    logic [63:0] old_value;
    old_value = value[op.offset*8 +: 64];
    if (!op.opcode[4])
      old_value[63:32] = '0;
    return old_value;
  endfunction

  function automatic sector_data_t apply_op(sector_op_t op, sector_data_t value);
    /*verilator no_inline_task*/
    logic [63:0] result;
    if (!op.atomic) begin
      for (int byte_index = 0; byte_index < 32; byte_index++)
        if (op.mask[byte_index])
          value[byte_index*8 +: 8] = op.data[byte_index*8 +: 8];
      return value;
    end
    result = atomic_result(op.opcode, atomic_old(op, value), op.operand, op.compare);
    if (op.opcode[4])
      value[op.offset*8 +: 64] = result;
    else
      value[op.offset*8 +: 32] = result[31:0];
    return value;
  endfunction

  // ===========================================================================
  // Addresses
  // ===========================================================================
  // Every sector is homed in the slice named by addr[39:37], which is also
  // the top of the tag, so pools of different slices never share a set tag.
  function automatic logic [2:0] home_slice(sector_t sector);
    return sector[SECTOR_BITS-1 -: 3];
  endfunction

  // set = addr[12:7] ^ addr[18:13], bank = addr[6:5]
  function automatic logic [ADDR_BITS-1:0] make_addr(int slice, int tag, int set, int bank);
    logic [26:0] full_tag;
    logic [5:0]  index;
    full_tag = {slice[2:0], tag[23:0]};
    index    = set[5:0] ^ full_tag[5:0];
    return {full_tag, index, bank[1:0], 5'b0};
  endfunction

  function automatic sector_t sector_of(logic [ADDR_BITS-1:0] addr);
    return addr[ADDR_BITS-1:5];
  endfunction

  function automatic logic [5:0] set_of(logic [ADDR_BITS-1:0] addr);
    return addr[12:7] ^ addr[18:13];
  endfunction

  // host memory before any traffic
  function automatic sector_data_t initial_value(sector_t sector);
    /*verilator no_inline_task*/
    logic [63:0]  state;
    sector_data_t value;
    state = {29'h15A5_1E55, sector} ^ 64'h9E37_79B9_7F4A_7C15;
    for (int word = 0; word < 4; word++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      value[word*64 +: 64] = state;
    end
    return value;
  endfunction

  function automatic sector_data_t random_sector();
    /*verilator no_inline_task*/
    sector_data_t value;
    for (int word = 0; word < 8; word++)
      value[word*32 +: 32] = $urandom;
    return value;
  endfunction

  // ===========================================================================
  // Sector history
  // ===========================================================================
  // The sector's writes and atomics in arrival order at its slice, and the
  // value before each of them. Host writes are placed at the position that
  // the last data from the slice proved (the cut). Data the slice sends on a
  // probe or write-back must match one of the values from the cut onwards.
  class sector_history;
    sector_t      sector;
    sector_op_t   ops[$];
    sector_data_t values[$];              // values[k] is seen by op k
    int           earlier_position[$];    // values a read at the cut may still see
    sector_data_t earlier_value[$];
    int           done_floor;             // ops known to be performed
    int           candidates[$];          // positions the last data can stand for
    logic         owned_since;            // write permission granted since that data
    int           open_ids[$];            // requests not yet answered, in arrival order
    logic         open_reads[$];

    function new(sector_t sector_address);
      sector      = sector_address;
      values.push_back(initial_value(sector_address));
      done_floor  = 0;
      candidates  = {0};
      owned_since = 1'b0;
    endfunction

    function int count();
      return ops.size();
    endfunction

    function void opened(int id, logic is_read);
      open_ids.push_back(id);
      open_reads.push_back(is_read);
    endfunction

    // responses of one sector leave in arrival order, reads among themselves free
    function void answered(int id, logic is_read);
      int index;
      index = -1;
      foreach (open_ids[position])
        if (open_ids[position] == id) begin
          index = position;
          break;
        end
      if (index < 0)
        return;
      for (int older = 0; older < index; older++)
        if (!(is_read && open_reads[older]))
          fail($sformatf("sector %h: response to id %0d passed the response to older id %0d", sector, id,
                         open_ids[older]));
      open_ids.delete(index);
      open_reads.delete(index);
    endfunction

    function void add_op(sector_op_t op);
      ops.push_back(op);
      values.push_back(apply_op(op, values[values.size()-1]));
    endfunction

    function void narrow(int floor_position, string what);
      int kept[$];
      if (floor_position > done_floor)
        done_floor = floor_position;
      if (owned_since)
        return;
      foreach (candidates[index])
        if (candidates[index] >= floor_position)
          kept.push_back(candidates[index]);
      if (kept.size() == 0)
        fail($sformatf("sector %h: %s completed after %0d writes and atomics, but the data last sent to the link holds only %p of them and no write permission was granted since",
                       sector, what, floor_position, candidates));
      else
        candidates = kept;
    endfunction

    function logic read_matches(int position, sector_data_t data);
      if (values[position] == data)
        return 1'b1;
      foreach (earlier_position[index])
        if (earlier_position[index] == position && earlier_value[index] == data)
          return 1'b1;
      return 1'b0;
    endfunction

    // data sent by the slice on a probe or write-back
    function void transfer(sector_data_t data, string what);
      int low, found[$];
      low = (candidates.size() != 0) ? candidates[0] : 0;
      if (done_floor > low)
        low = done_floor;
      for (int position = low; position <= ops.size(); position++)
        if (values[position] == data)
          found.push_back(position);
      if (found.size() == 0) begin
        fail($sformatf("sector %h: %s data %h matches no value at positions %0d..%0d (expected %h)",
                       sector, what, data, low, ops.size(), values[low]));
        found.push_back(ops.size());
      end
      candidates  = found;
      owned_since = 1'b0;
    endfunction

    function logic cut_known();
      return !owned_since && candidates.size() == 1 && candidates[0] >= done_floor;
    endfunction

    // the host changes the sector while the slice holds no copy
    function void host_write(sector_data_t data);
      int cut;
      cut = candidates[0];
      earlier_position.push_back(cut);
      earlier_value.push_back(values[cut]);
      values[cut] = data;
      for (int position = cut; position < ops.size(); position++)
        values[position+1] = apply_op(ops[position], values[position]);
    endfunction

    // a core reset loses the cluster's copy, and the host's data stands
    function void restart(sector_data_t data);
      int last;
      last = ops.size();
      earlier_position.delete();
      earlier_value.delete();
      values[last] = data;
      done_floor   = last;
      candidates   = {last};
      owned_since  = 1'b0;
      open_ids.delete();
      open_reads.delete();
    endfunction
  endclass

  // ===========================================================================
  // Scoreboard
  // ===========================================================================
  sector_history history[sector_t];
  sector_data_t  host_memory[sector_t];
  pending_t      pending[SLICES][int];
  int            taken_count[SLICES];       // since the last core reset
  int            taken_total;
  int            answered_count[SLICES];
  longint        last_answer_cycle[SLICES];
  int            worst_latency;
  logic          measure_latency;
  longint        answer_cycle[SLICES][int];  // last beat of each answered id
  longint        worst_wait[SLICES];         // longest request, taken to last beat
  longint        wait_from;                  // requests taken before are left out

  // completion cycles of each kind, for the interval figures
  longint        read_done[SLICES][$];
  longint        write_done[SLICES][$];
  longint        atomic_done[SLICES][$];
  logic          record_completions;

  // The scoreboard is a class of static methods because the simulator keeps
  // class methods as functions of their own, where it would copy package
  // functions into every caller.
  class scoreboard;

    static function sector_history lookup(sector_t sector);
      if (!history.exists(sector))
        history[sector] = new(sector);
      return history[sector];
    endfunction

    static function void clear();
      history.delete();
      host_memory.delete();
      taken_total = 0;
      for (int slice = 0; slice < SLICES; slice++) begin
        pending[slice].delete();
        answer_cycle[slice].delete();
        worst_wait[slice]        = 0;
        taken_count[slice]       = 0;
        answered_count[slice]    = 0;
        last_answer_cycle[slice] = 0;
        read_done[slice].delete();
        write_done[slice].delete();
        atomic_done[slice].delete();
      end
      worst_latency      = 0;
      wait_from          = 0;
      measure_latency    = 1'b0;
      record_completions = 1'b0;
    endfunction

    // a request whose last beat was taken at the west pin
    static function void request_taken(int slice, request_t request);
      pending_t      entry;
      sector_op_t    op;
      sector_history sector_record;
      entry.sector       = sector_of(request.addr);
      entry.kind         = kind_of(request.opcode, request.addr);
      entry.opcode       = request.opcode;
      entry.offset       = request.addr[4:0];
      entry.taken_cycle  = cycle;
      entry.first_seen   = 1'b0;
      entry.beat_one_due = 1'b0;
      entry.beat_zero    = '0;
      entry.position     = 0;
      if (home_slice(entry.sector) != slice[2:0])
        fail($sformatf("bench issued sector %h to slice %0d", entry.sector, slice));
      if (pending[slice].exists(int'(request.id)))
        fail($sformatf("bench reused id %0d in slice %0d", request.id, slice));
      taken_count[slice]++;
      taken_total++;

      if (entry.kind != KIND_ERROR) begin
        sector_record  = lookup(entry.sector);
        entry.position = sector_record.count();
        sector_record.opened(int'(request.id), entry.kind == KIND_READ);
        if (entry.kind != KIND_READ) begin
          op.atomic  = entry.kind == KIND_ATOMIC;
          op.opcode  = request.opcode;
          op.offset  = request.addr[4:0];
          op.operand = request.data[63:0];
          op.compare = request.data[127:64];
          op.data    = request.data;
          op.mask    = request.mask;
          sector_record.add_op(op);
        end
      end
      pending[slice][int'(request.id)] = entry;
    endfunction

    // response valid at the east pin this cycle, for the latency figure
    static function void response_seen(int slice, logic [ID_BITS-1:0] id);
      int latency;
      if (!pending[slice].exists(int'(id)))
        return;
      if (pending[slice][int'(id)].first_seen)
        return;
      pending[slice][int'(id)].first_seen = 1'b1;
      latency = int'(cycle - pending[slice][int'(id)].taken_cycle);
      if (measure_latency && pending[slice][int'(id)].kind == KIND_READ && latency > worst_latency)
        worst_latency = latency;
    endfunction

    static function void completed(int slice, kind_t kind);
      answered_count[slice]++;
      last_answer_cycle[slice] = cycle;
      if (!record_completions)
        return;
      case (kind)
        KIND_READ:   read_done[slice].push_back(cycle);
        KIND_WRITE:  write_done[slice].push_back(cycle);
        KIND_ATOMIC: atomic_done[slice].push_back(cycle);
        default: ;
      endcase
    endfunction

    // One response beat taken at the east pin. Returns the id of a read whose
    // second beat is due, or -1.
    static function int response_beat(int slice, logic [ID_BITS-1:0] id, logic [1:0] opcode,
                                      logic [127:0] data, logic last, int read_in_progress);
      pending_t      entry;
      sector_history sector_record;
      sector_data_t  value;
      logic [63:0]   expected;
      int            key;
      key = int'(id);

      if (read_in_progress >= 0 && read_in_progress != key) begin
        fail($sformatf("slice %0d: beat of id %0d between the two beats of read id %0d", slice, id, read_in_progress));
        read_in_progress = -1;
      end
      if (!pending[slice].exists(key)) begin
        fail($sformatf("slice %0d: response id %0d matches no request", slice, id));
        return -1;
      end
      entry = pending[slice][key];

      case (entry.kind)
        KIND_READ: begin
          if (opcode != RSP_READ)
            fail($sformatf("slice %0d id %0d: read answered with opcode %0d", slice, id, opcode));
          if (!entry.beat_one_due) begin
            if (last)
              fail($sformatf("slice %0d id %0d: rsp_last on read beat 0", slice, id));
            pending[slice][key].beat_one_due = 1'b1;
            pending[slice][key].beat_zero    = data;
            return key;
          end
          if (!last)
            fail($sformatf("slice %0d id %0d: no rsp_last on read beat 1", slice, id));
          value         = {data, entry.beat_zero};
          sector_record = lookup(entry.sector);
          if (!sector_record.read_matches(entry.position, value))
            fail($sformatf("slice %0d id %0d: read of sector %h returned %h, expected %h (position %0d)",
                           slice, id, entry.sector, value, sector_record.values[entry.position], entry.position));
          sector_record.narrow(entry.position, "a read");
        end
        KIND_WRITE: begin
          if (opcode != RSP_WRITE || !last || data != 0)
            fail($sformatf("slice %0d id %0d: write answered with opcode %0d last %0d data %h",
                           slice, id, opcode, last, data));
          sector_record = lookup(entry.sector);
          sector_record.narrow(entry.position + 1, "a write");
        end
        KIND_ATOMIC: begin
          sector_record = lookup(entry.sector);
          expected      = atomic_old(sector_record.ops[entry.position], sector_record.values[entry.position]);
          if (opcode != RSP_ATOMIC || !last)
            fail($sformatf("slice %0d id %0d: atomic answered with opcode %0d last %0d", slice, id, opcode, last));
          if (data[127:64] != 0)
            fail($sformatf("slice %0d id %0d: atomic response with nonzero data[127:64] %h", slice, id, data[127:64]));
          if (data[63:0] != expected)
            fail($sformatf("slice %0d id %0d: atomic %h on sector %h offset %0d returned %h, expected %h",
                           slice, id, entry.opcode, entry.sector, entry.offset, data[63:0], expected));
          sector_record.narrow(entry.position + 1, "an atomic");
        end
        default: begin
          if (opcode != RSP_ERROR || !last || data != 0)
            fail($sformatf("slice %0d id %0d: illegal request %h answered with opcode %0d last %0d data %h",
                           slice, id, entry.opcode, opcode, last, data));
        end
      endcase
      if (entry.kind != KIND_ERROR)
        lookup(entry.sector).answered(key, entry.kind == KIND_READ);
      pending[slice].delete(key);
      answer_cycle[slice][key] = cycle;
      if (entry.taken_cycle >= wait_from && cycle - entry.taken_cycle > worst_wait[slice])
        worst_wait[slice] = cycle - entry.taken_cycle;
      completed(slice, entry.kind);
      return -1;
    endfunction

    static function int outstanding();
      int total;
      total = 0;
      for (int slice = 0; slice < SLICES; slice++)
        total += pending[slice].size();
      return total;
    endfunction

    // a core reset drops every request in flight and the cluster's data
    static function void reset_cluster();
      for (int slice = 0; slice < SLICES; slice++) begin
        pending[slice].delete();
        taken_count[slice] = 0;
      end
      foreach (history[sector]) begin
        if (host_memory.exists(sector))
          history[sector].restart(host_memory[sector]);
        else
          history[sector].restart(initial_value(sector));
      end
    endfunction

    // mean cycles between completions, leaving out warm-up and drain
    static function real mean_interval(cycle_list_t done, int skip_head, int skip_tail);
      int first, last;
      first = skip_head;
      last  = done.size() - 1 - skip_tail;
      if (last - first < 8)
        return 1.0e9;
      return real'(done[last] - done[first]) / real'(last - first);
    endfunction

  endclass

  // ===========================================================================
  // Crossbar stimulus
  // ===========================================================================
  request_t     request_queue[SLICES][$];
  logic [9:0]   next_id[SLICES];
  int           request_gap_percent;      // chance of an idle cycle between requests
  int           response_stall_percent;   // chance of rsp_ready low
  logic [31:0]  float_values[$];          // FADD operands of the reference vectors

  // request builders, a class for the same reason as the scoreboard
  class stimulus;

    static function void push_request(int slice, logic [ADDR_BITS-1:0] addr, logic [5:0] opcode,
                                      logic [255:0] data, logic [31:0] mask);
      request_t request;
      request.addr   = addr;
      request.opcode = opcode;
      request.id     = next_id[slice];
      request.data   = data;
      request.mask   = mask;
      next_id[slice] = next_id[slice] + 1;
      request_queue[slice].push_back(request);
    endfunction

    // fields that the request does not use carry random bits
    static function void read(int slice, logic [ADDR_BITS-1:0] addr);
      push_request(slice, {addr[ADDR_BITS-1:5], 5'($urandom)}, OP_READ, random_sector(), $urandom);
    endfunction

    static function void write(int slice, logic [ADDR_BITS-1:0] addr, logic [255:0] data, logic [31:0] mask);
      push_request(slice, {addr[ADDR_BITS-1:5], 5'($urandom)}, OP_WRITE, data, mask);
    endfunction

    static function void atomic(int slice, logic [ADDR_BITS-1:0] addr, logic [5:0] opcode, logic [4:0] offset,
                                logic [63:0] operand, logic [63:0] compare);
      logic [255:0] data;
      data = random_sector();
      if (opcode[4]) begin
        data[63:0]   = operand;
        data[127:64] = compare;
      end else begin
        data[31:0]   = operand[31:0];
        data[95:64]  = compare[31:0];
      end
      push_request(slice, {addr[ADDR_BITS-1:5], offset}, opcode, data, $urandom);
    endfunction

    static function logic [31:0] random_mask();
      case ($urandom_range(9))
        0, 1, 2, 3: return 32'hFFFF_FFFF;
        4:          return 32'h0000_0000;
        5:          return 32'h0000_FFFF;
        default:    return $urandom;
      endcase
    endfunction

    static function void random_atomic(int slice, logic [ADDR_BITS-1:0] addr);
      logic [3:0]   function_code;
      logic         wide;
      logic [4:0]   offset;
      logic [63:0]  operand;
      logic [63:0]  compare;
      sector_data_t latest;
      sector_history record;
      function_code = 4'($urandom_range(10));
      wide          = function_code == AMO_FADD ? 1'b0 : 1'($urandom_range(1));
      offset        = wide ? {2'($urandom_range(3)), 3'b0} : {3'($urandom_range(7)), 2'b0};
      operand       = {$urandom, $urandom};
      if (function_code == AMO_FADD && float_values.size() != 0 && $urandom_range(1) == 1)
        operand[31:0] = float_values[$urandom_range(float_values.size() - 1)];
      compare = {$urandom, $urandom};
      if (function_code == AMO_CAS && $urandom_range(1) == 1) begin
        record  = scoreboard::lookup(sector_of(addr));
        latest  = record.values[record.values.size() - 1];
        compare = latest[offset*8 +: 64];
      end
      atomic(slice, addr, {1'b1, wide, function_code}, offset, operand, compare);
    endfunction

    static function void illegal_request(int slice, logic [ADDR_BITS-1:0] addr);
      logic [5:0] opcode;
      case ($urandom_range(3))
        0: opcode = 6'($urandom_range(6'h1F, 6'h02));
        1: opcode = 6'($urandom_range(6'h2F, 6'h2B));
        2: opcode = 6'($urandom_range(6'h3F, 6'h3A));
        default: opcode = 6'h00;
      endcase
      if (opcode == 6'h00) begin
        // a legal atomic at an address not aligned to its width
        opcode = {2'b11, 4'($urandom_range(9))};
        push_request(slice, {addr[ADDR_BITS-1:5], 2'($urandom_range(3)), 3'($urandom_range(3)*2+1)}, opcode,
                     random_sector(), $urandom);
        return;
      end
      push_request(slice, {addr[ADDR_BITS-1:5], 5'($urandom)}, opcode, random_sector(), $urandom);
    endfunction

    static function void random_request(int slice, logic [ADDR_BITS-1:0] addr);
      int pick;
      pick = $urandom_range(99);
      if (pick < 40)
        read(slice, addr);
      else if (pick < 65)
        write(slice, addr, random_sector(), random_mask());
      else if (pick < 95)
        random_atomic(slice, addr);
      else
        illegal_request(slice, addr);
    endfunction

    // sectors of consecutive sets and all banks, bank first
    static function address_list_t make_pool(int slice, int tag, int first_set, int sets);
      address_list_t pool;
      for (int set = first_set; set < first_set + sets; set++)
        for (int bank = 0; bank < 4; bank++)
          pool.push_back(make_addr(slice, tag, set, bank));
      return pool;
    endfunction

    // six lines for each of four sets, so that lines are evicted
    static function address_list_t mixed_pool(int slice, int first_set);
      address_list_t pool;
      for (int tag = 10; tag < 16; tag++)
        pool = {pool, make_pool(slice, tag, first_set, 4)};
      return pool;
    endfunction

    // sectors brought into O and S before a run
    static function void prime_owned(int slice, address_list_t pool);
      foreach (pool[index])
        write(slice, pool[index], random_sector(), 32'hFFFF_FFFF);
    endfunction

    static function void prime_shared(int slice, address_list_t pool);
      foreach (pool[index])
        read(slice, pool[index]);
    endfunction

    static function void clear_completions();
      for (int slice = 0; slice < SLICES; slice++) begin
        read_done[slice].delete();
        write_done[slice].delete();
        atomic_done[slice].delete();
      end
    endfunction

  endclass

endpackage
