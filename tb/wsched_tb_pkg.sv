// Shared testbench state, programs and neighbour settings

`timescale 1ns / 1ps

package wsched_tb_pkg;

  import wsched_model_pkg::*;

  wsched_model model;

  // failures
  int error_count = 0;
  int error_print_limit = 40;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= error_print_limit)
      $display("FAIL cycle %0d: %s", (model == null) ? 0 : model.cycle, text);
  endfunction

  // neighbour settings
  int frontend_latency_min = 1;
  int frontend_latency_max = 6;
  bit frontend_pause = 0;
  int frontend_slow_latency = 0;
  int collector_delay_min = 1;
  int collector_delay_max = 12;
  bit collector_hold = 0;
  int writeback_delay_min = 2;
  int writeback_delay_max = 20;
  bit writeback_hold = 0;
  int writeback_double_percent = 0;
  int branch_delay_min = 0;
  int branch_delay_max = 6;
  bit branch_hold = 0;
  bit [31:0] branch_hold_warps = 0;

  // directed injections, taken by the neighbours
  int inject_response_warp = -1;
  int inject_credit_pipe = -1;
  int inject_release_warp = -1;
  int inject_release_reg = 0;
  int inject_resolution_warp = -1;

  function automatic int random_between(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom_range(high - low));
  endfunction

  // ---- op encoding ----
  // Bits the slice reads are [45:0]; the bench keeps its own fields in the
  // pass-through bits: [47:46] branch mode, [63:48] branch target (or, for a
  // far branch, a 16-bit taken pattern for both halves), [95:64] taken mask,
  // loop count or far target, [127:96] the op's own PC.

  localparam int BRANCH_FIXED = 0;
  localparam int BRANCH_LOOP = 1;
  localparam int BRANCH_RANDOM = 2;
  localparam int BRANCH_FAR = 3;

  function automatic bit [127:0] op_plain(int pipe, bit dst_valid, int dst, bit src0_valid = 0, int src0 = 0,
                                          bit src1_valid = 0, int src1 = 0, bit src2_valid = 0, int src2 = 0);
    bit [127:0] op = '0;
    op[2:0] = CLASS_PLAIN;
    op[5:3] = pipe;
    op[6] = dst_valid;
    op[14:7] = dst;
    op[15] = src0_valid;
    op[23:16] = src0;
    op[24] = src1_valid;
    op[32:25] = src1;
    op[33] = src2_valid;
    op[41:34] = src2;
    return op;
  endfunction

  function automatic bit [127:0] op_branch(int pipe, int mode, bit [31:0] taken, int target,
                                           bit dst_valid = 0, int dst = 0);
    bit [127:0] op = '0;
    op[2:0] = CLASS_BRANCH;
    op[5:3] = pipe;
    op[6] = dst_valid;
    op[14:7] = dst;
    op[47:46] = mode;
    op[63:48] = target;
    op[95:64] = taken;
    return op;
  endfunction

  function automatic bit [127:0] op_barrier(int op_class_value, int barrier, int pipe = 0);
    bit [127:0] op = '0;
    op[2:0] = op_class_value;
    op[5:3] = pipe;
    op[45:42] = barrier;
    // register fields are ignored for these classes
    op[6] = 1;
    op[14:7] = 8'hEE;
    op[15] = 1;
    op[23:16] = 8'hEE;
    return op;
  endfunction

  // ---- program store ----

  bit [127:0] code[longint];
  int program_length[int];
  int program_of_base[bit [47:0]];
  int program_total = 0;

  function automatic int new_program(bit [47:0] base);
    int id = program_total++;
    program_length[id] = 0;
    program_of_base[base] = id;
    return id;
  endfunction

  function automatic longint code_key(int id, bit [31:0] pc);
    return {longint'(id), 32'h0} | longint'(pc);
  endfunction

  function automatic int emit(int id, bit [127:0] op);
    int pc = program_length[id];
    op[127:96] = pc;
    code[code_key(id, pc)] = op;
    program_length[id] = pc + 1;
    return pc;
  endfunction

  // place an op at any PC, away from the sequential code
  function automatic void emit_at(int id, bit [31:0] pc, bit [127:0] op);
    op[127:96] = pc;
    code[code_key(id, pc)] = op;
  endfunction

  function automatic bit [127:0] filler(bit [31:0] pc);
    bit [127:0] op = op_plain(pc % 6, 0, 0);
    op[127:96] = pc;
    return op;
  endfunction

  // Op that the front end returns for a request
  function automatic bit [127:0] fetch_op(int warp, bit [47:0] addr);
    bit [47:0] base = model.base[warp];
    bit [47:0] offset = addr - base;
    bit [31:0] pc = offset[35:4];
    int id;
    if (offset[3:0] != 0 || offset[47:36] != 0) begin
      fail($sformatf("fetch address %h of warp %0d is off the code of base %h", addr, warp, base));
      return filler(pc);
    end
    if (!program_of_base.exists(base))
      return filler(pc);
    id = program_of_base[base];
    if (!code.exists(code_key(id, pc)))
      return filler(pc);
    return code[code_key(id, pc)];
  endfunction

  // A request for one of the two ops after a branch, an arrive or an exit.
  // The front end answers these slowly, so that the flush that follows
  // meets them outstanding.
  function automatic bit follows_control(int warp, bit [47:0] addr);
    bit [47:0] base = model.base[warp];
    bit [47:0] offset = addr - base;
    bit [31:0] pc = offset[35:4];
    int id;
    if (!program_of_base.exists(base))
      return 0;
    id = program_of_base[base];
    for (int back = 1; back <= 2; back++) begin
      if (pc >= back && code.exists(code_key(id, pc - back))) begin
        int op_class_value = op_class(code[code_key(id, pc - back)]);
        if (op_class_value == CLASS_BRANCH || op_class_value == CLASS_ARRIVE || op_class_value == CLASS_EXIT)
          return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit [47:0] program_base(int index);
    return {8'h40 + 8'(index / 256), 8'(index), 32'h0};
  endfunction

  // Straight-line code of plain ops on every pipe, then an exit
  function automatic int build_straight(bit [47:0] base, int length, int skew);
    int id = new_program(base);
    for (int i = 0; i < length; i++) begin
      int dst = 8 + (i % 24);
      int src = 8 + ((i + 16) % 24);
      void'(emit(id, op_plain((i + skew) % 6, 1, dst, i >= 8, src, i >= 9, 8 + ((i + 15) % 24))));
    end
    void'(emit(id, op_barrier(CLASS_EXIT, 0)));
    return id;
  endfunction

  // A loop of plain ops closed by a branch, run a number of times
  function automatic int build_loop(bit [47:0] base, int body, int iterations, int skew);
    int id = new_program(base);
    void'(emit(id, op_plain(skew % 6, 1, 1)));
    for (int i = 0; i < body; i++)
      void'(emit(id, op_plain((i + skew) % 6, 1, 8 + (i % 8), 1, 8 + ((i + 4) % 8))));
    void'(emit(id, op_branch(skew % 6, BRANCH_LOOP, iterations, 1)));
    void'(emit(id, op_plain(skew % 6, 0, 0, 1, 1)));
    void'(emit(id, op_barrier(CLASS_EXIT, 0)));
    return id;
  endfunction

  // Random code: forward branches, a barrier region, dependences on few registers
  function automatic int build_random(bit [47:0] base, int length, int registers, int branch_percent,
                                      bit use_barrier, int pipe_limit);
    int id = new_program(base);
    int arrive_pc;
    int exit_pc = length;
    int barrier = $urandom_range(15);
    if (use_barrier) begin
      void'(emit(id, op_barrier(CLASS_SETUP, barrier, $urandom_range(7))));
      arrive_pc = random_between(length / 3, 2 * length / 3);
    end else begin
      arrive_pc = -1;
    end
    while (program_length[id] < length) begin
      int pc = program_length[id];
      int choice = $urandom_range(99);
      if (pc == arrive_pc) begin
        void'(emit(id, op_barrier(CLASS_ARRIVE, barrier, $urandom_range(7))));
      end else if (choice >= 96 && pc > arrive_pc && pc + 3 < length) begin
        // the lanes that do not take the branch exit while the others go on
        void'(emit(id, op_branch($urandom_range(pipe_limit), BRANCH_RANDOM, 0, pc + 2)));
        void'(emit(id, op_barrier(CLASS_EXIT, barrier, $urandom_range(7))));
      end else if (choice < branch_percent && pc + 2 < length) begin
        int target = random_between(pc + 2, (pc + 8 < length) ? pc + 8 : length);
        void'(emit(id, op_branch($urandom_range(pipe_limit), BRANCH_RANDOM, 0, target,
                                 $urandom_range(1), $urandom_range(registers - 1))));
      end else if (choice < branch_percent + 3 && pc > length / 2) begin
        // some lanes leave early
        void'(emit(id, op_branch($urandom_range(pipe_limit), BRANCH_RANDOM, 0, exit_pc)));
      end else begin
        bit [127:0] op = op_plain($urandom_range(pipe_limit), $urandom_range(3) != 0, $urandom_range(registers - 1),
                                  $urandom_range(1), $urandom_range(registers - 1),
                                  $urandom_range(2) == 0, $urandom_range(registers - 1),
                                  $urandom_range(4) == 0, $urandom_range(registers - 1));
        if ($urandom_range(19) == 0)
          op[2:0] = 5 + $urandom_range(2);
        if ($urandom_range(9) == 0)
          op[5:3] = 6 + $urandom_range(1);
        op[90:60] = $urandom;
        void'(emit(id, op));
      end
    end
    void'(emit(id, op_barrier(CLASS_EXIT, $urandom_range(15), $urandom_range(7))));
    return id;
  endfunction

  // Jumps far up the PC range and back, so that every PC bit of every lane moves
  function automatic void build_far(bit [47:0] base, bit [15:0] pattern);
    int id = new_program(base);
    bit [31:0] far[3];
    far[0] = 32'hFFFF_FFF0;
    far[1] = 32'h5555_5550;
    far[2] = 32'hAAAA_AAA0;
    void'(emit(id, op_plain(0, 1, 1)));
    void'(emit(id, op_branch(1, BRANCH_FAR, far[0], 16'hFFFF)));
    for (int i = 0; i < 3; i++) begin
      bit [31:0] next = (i < 2) ? far[i + 1] : 32'h10;
      emit_at(id, far[i], op_plain(i, 1, 2 + i, 1, 1));
      emit_at(id, far[i] + 1, op_branch(2, BRANCH_FAR, far[i] + 3, pattern));
      emit_at(id, far[i] + 2, op_plain(3, 0, 0, 1, 2 + i));
      emit_at(id, far[i] + 3, op_branch(4, BRANCH_FAR, next, 16'hFFFF));
    end
    emit_at(id, 32'h10, op_plain(5, 0, 0, 1, 4));
    emit_at(id, 32'h11, op_barrier(CLASS_EXIT, 0));
  endfunction

endpackage
