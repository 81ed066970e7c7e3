// Warp scheduler testbench

`timescale 1ns / 1ps

module wsched_tb;

  import wsched_model_pkg::*;
  import wsched_tb_pkg::*;

  // ---- run settings ----
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.176;
  real ring_period_ns = 5.0;
  bit model_only = 0;
  longint cycle_limit = 60000;

  // ---- ports ----
  logic clk = 0;
  logic rst_n = 1;
  logic ring_clk = 0;
  logic ring_rst_n = 1;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [8:0] scan_in = 0;
  logic [8:0] scan_out;
  logic dec_valid;
  logic [4:0] dec_warp;
  logic [127:0] dec_op;
  logic dec_ready;
  logic launch_valid;
  logic [47:0] launch_base;
  logic [31:0] launch_mask;
  logic launch_ready;
  logic fetch_valid;
  logic [4:0] fetch_warp;
  logic [47:0] fetch_addr;
  logic iss_valid;
  logic [127:0] iss_op;
  logic [31:0] iss_mask;
  logic [31:0] iss_pc;
  logic [4:0] iss_warp;
  logic [5:0] credit_return;
  logic [1:0] wb_valid;
  logic [4:0] wb_warp0;
  logic [4:0] wb_warp1;
  logic [7:0] wb_reg0;
  logic [7:0] wb_reg1;
  logic br_valid;
  logic [4:0] br_warp;
  logic [31:0] br_taken;
  logic [31:0] br_target;
  logic [7:0] ring_in_data;
  logic ring_in_frame;
  logic [7:0] ring_out_data;
  logic ring_out_frame;

  wsched dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .dec_valid(dec_valid),
    .dec_warp(dec_warp),
    .dec_op(dec_op),
    .dec_ready(dec_ready),
    .launch_valid(launch_valid),
    .launch_base(launch_base),
    .launch_mask(launch_mask),
    .launch_ready(launch_ready),
    .fetch_valid(fetch_valid),
    .fetch_warp(fetch_warp),
    .fetch_addr(fetch_addr),
    .iss_valid(iss_valid),
    .iss_op(iss_op),
    .iss_mask(iss_mask),
    .iss_pc(iss_pc),
    .iss_warp(iss_warp),
    .credit_return(credit_return),
    .wb_valid(wb_valid),
    .wb_warp0(wb_warp0),
    .wb_warp1(wb_warp1),
    .wb_reg0(wb_reg0),
    .wb_reg1(wb_reg1),
    .br_valid(br_valid),
    .br_warp(br_warp),
    .br_taken(br_taken),
    .br_target(br_target),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame)
  );

  // ---- what the neighbours observe ----
  // With +model_only the neighbours answer the model instead of the RTL,
  // which checks the model and the stimulus while no RTL is at hand.
  logic seen_fetch_valid;
  logic [4:0] seen_fetch_warp;
  logic [47:0] seen_fetch_addr;
  logic seen_iss_valid;
  logic [127:0] seen_iss_op;
  logic [31:0] seen_iss_mask;
  logic [4:0] seen_iss_warp;
  logic seen_launch_ready;
  logic predicted_fetch_valid = 0;
  logic [4:0] predicted_fetch_warp = 0;
  logic [47:0] predicted_fetch_addr = 0;
  logic predicted_iss_valid = 0;
  logic [127:0] predicted_iss_op = 0;
  logic [31:0] predicted_iss_mask = 0;
  logic [4:0] predicted_iss_warp = 0;
  logic predicted_launch_ready = 0;

  assign seen_fetch_valid = model_only ? predicted_fetch_valid : fetch_valid;
  assign seen_fetch_warp = model_only ? predicted_fetch_warp : fetch_warp;
  assign seen_fetch_addr = model_only ? predicted_fetch_addr : fetch_addr;
  assign seen_iss_valid = model_only ? predicted_iss_valid : iss_valid;
  assign seen_iss_op = model_only ? predicted_iss_op : iss_op;
  assign seen_iss_mask = model_only ? predicted_iss_mask : iss_mask;
  assign seen_iss_warp = model_only ? predicted_iss_warp : iss_warp;
  assign seen_launch_ready = model_only ? predicted_launch_ready : launch_ready;

  // ---- neighbours ----
  logic front_dec_valid;
  logic [5:0] collector_credit;
  logic [1:0] writeback_valid;
  logic branch_valid;
  logic force_valids = 0;
  logic force_ring_frame = 0;
  logic agent_frame;

  wsched_front_end u_front_end (
    .clk(clk),
    .rst_n(rst_n),
    .fetch_valid(seen_fetch_valid),
    .fetch_warp(seen_fetch_warp),
    .fetch_addr(seen_fetch_addr),
    .dec_valid(front_dec_valid),
    .dec_warp(dec_warp),
    .dec_op(dec_op)
  );

  wsched_collectors u_collectors (
    .clk(clk),
    .rst_n(rst_n),
    .iss_valid(seen_iss_valid),
    .iss_op(seen_iss_op),
    .credit_return(collector_credit)
  );

  wsched_writeback u_writeback (
    .clk(clk),
    .rst_n(rst_n),
    .iss_valid(seen_iss_valid),
    .iss_warp(seen_iss_warp),
    .iss_op(seen_iss_op),
    .wb_valid(writeback_valid),
    .wb_warp0(wb_warp0),
    .wb_warp1(wb_warp1),
    .wb_reg0(wb_reg0),
    .wb_reg1(wb_reg1)
  );

  wsched_branch_unit u_branch_unit (
    .clk(clk),
    .rst_n(rst_n),
    .iss_valid(seen_iss_valid),
    .iss_warp(seen_iss_warp),
    .iss_mask(seen_iss_mask),
    .iss_op(seen_iss_op),
    .br_valid(branch_valid),
    .br_warp(br_warp),
    .br_taken(br_taken),
    .br_target(br_target)
  );

  wsched_ring_agent u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(agent_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame)
  );

  // let the reset sweep hold every valid high
  logic launcher_valid = 0;
  assign dec_valid = front_dec_valid | force_valids;
  assign credit_return = collector_credit | {6{force_valids}};
  assign wb_valid = writeback_valid | {2{force_valids}};
  assign br_valid = branch_valid | force_valids;
  assign launch_valid = launcher_valid | force_valids;
  assign ring_in_frame = agent_frame | force_ring_frame;

  // ---- settings, model and clocks ----
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    model_only = $test$plusargs("model_only");
    void'($urandom(seed));
    model = new();
    model.trace = $test$plusargs("trace");
  end

  // Drop both resets just after time 0, so that the synchronizers see an edge.
  initial begin
    #0.2;
    rst_n = 0;
    ring_rst_n = 0;
  end

  // Stop clk low on request, to keep the core from answering the ring.
  bit clk_stopped = 0;
  initial begin
    #0.3;
    forever begin
      #(period_ns / 2.0);
      if (!clk_stopped || clk)
        clk = ~clk;
    end
  end

  initial begin
    #1.1;
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // ---- launcher ----
  typedef struct {
    bit [47:0] base;
    bit [31:0] mask;
  } launch_t;

  launch_t launch_queue[$];
  int launches_accepted = 0;

  initial begin
    launch_base = 0;
    launch_mask = 0;
  end

  // Offer the queued launches. launch_valid may stay high, because launch_ready
  // is low in the cycle after an accept.
  always @(posedge clk) begin
    if (launcher_valid && seen_launch_ready === 1'b1) begin
      void'(launch_queue.pop_front());
      launches_accepted++;
    end
    if (launch_queue.size() > 0) begin
      launcher_valid <= 1;
      launch_base <= launch_queue[0].base;
      launch_mask <= launch_queue[0].mask;
    end else begin
      launcher_valid <= 0;
    end
  end

  function automatic void launch(bit [47:0] base, bit [31:0] mask = 32'hFFFF_FFFF);
    launch_t item;
    item.base = base;
    item.mask = mask;
    launch_queue.push_back(item);
  endfunction

  // ---- core reset synchronizer, as the slice has it ----
  logic core_sync_first;
  logic core_sync;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_sync_first <= 0;
      core_sync <= 0;
    end else begin
      core_sync_first <= 1;
      core_sync <= core_sync_first;
    end
  end

  // ---- model, comparison and figures ----
  bit checking = 0;
  int mismatches = 0;
  bit [5:0] launched_droop = 0;
  bit launched_alarm = 0;
  bit [9:0] launched_temp = 0;
  int select_to_issue_max = 0;
  int alarm_to_stop_max = 0;
  longint alarm_edge = -1;
  longint alarm_last_issue = -1;
  int alarms_seen = 0;
  longint issues = 0;
  longint window_start = -1;
  longint window_end = -1;
  longint window_lanes = 0;
  longint window_issues = 0;

  function automatic void mismatch(string text);
    mismatches++;
    fail($sformatf("cycle %0d: %s", model.cycle, text));
  endfunction

  function automatic void compare_outputs();
    bit sync = core_sync;
    issue_t expected_issue = model.issue_out;
    fetch_t expected_fetch = model.fetch_out;
    if (dec_ready !== (model.dec_ready_reg & sync))
      mismatch($sformatf("dec_ready %b, expected %b", dec_ready, model.dec_ready_reg & sync));
    if (launch_ready !== (model.launch_ready_reg & sync))
      mismatch($sformatf("launch_ready %b, expected %b", launch_ready, model.launch_ready_reg & sync));
    if (fetch_valid !== (expected_fetch.valid & sync))
      mismatch($sformatf("fetch_valid %b (warp %0d addr %h), expected %b (warp %0d addr %h)", fetch_valid,
                         fetch_warp, fetch_addr, expected_fetch.valid & sync, expected_fetch.warp, expected_fetch.addr));
    if (iss_valid !== (expected_issue.valid & sync))
      mismatch($sformatf("iss_valid %b (warp %0d pc %0d), expected %b (warp %0d pc %0d)", iss_valid, iss_warp, iss_pc,
                         expected_issue.valid & sync, expected_issue.warp, expected_issue.pc));
    if (!sync)
      return;

    // compare the data outputs in every cycle, because they hold their last transfer
    if (fetch_warp !== expected_fetch.warp || fetch_addr !== expected_fetch.addr)
      mismatch($sformatf("fetch warp %0d addr %h, expected warp %0d addr %h (valid %b)", fetch_warp, fetch_addr,
                         expected_fetch.warp, expected_fetch.addr, fetch_valid));
    if (iss_warp !== expected_issue.warp || iss_pc !== expected_issue.pc || iss_mask !== expected_issue.mask ||
        iss_op !== expected_issue.op)
      mismatch($sformatf("issue warp %0d pc %0d mask %h op %h, expected warp %0d pc %0d mask %h op %h (valid %b)",
                         iss_warp, iss_pc, iss_mask, iss_op, expected_issue.warp, expected_issue.pc,
                         expected_issue.mask, expected_issue.op, iss_valid));
    else if (iss_valid === 1'b1 && expected_issue.valid &&
             model.cycle - (expected_issue.pick_cycle + 1) > select_to_issue_max)
      select_to_issue_max = model.cycle - (expected_issue.pick_cycle + 1);
  endfunction

  always @(posedge clk) begin
    pins_t pins;
    bit issued;
    bit [31:0] issued_mask;
    issued = model_only ? predicted_iss_valid : (iss_valid === 1'b1);
    issued_mask = model_only ? predicted_iss_mask : iss_mask;

    // compare the cycle that ends at this edge
    if (checking && !model_only)
      compare_outputs();
    if (model.protocol_error) begin
      fail($sformatf("testbench broke the port protocol: %s", model.protocol_message));
      model.protocol_error = 0;
    end

    // count issues and lanes
    if (issued) begin
      issues++;
      if (model.cycle >= window_start && model.cycle < window_end) begin
        window_issues++;
        window_lanes += lane_count(issued_mask);
      end
      if (alarm_edge >= 0)
        alarm_last_issue = model.cycle;
    end

    if (ledger_on && !model_only && iss_valid === 1'b1)
      ledger_note(iss_warp, iss_mask, iss_pc);

    // collect the values a register takes while a ring read crosses
    if (ring_watch) begin
      bit [31:0] value;
      void'(model.read_register(ring_address, value));
      ring_values[value] = 1;
    end

    // step the model with the pins sampled here
    pins = '0;
    pins.dec_valid = dec_valid;
    pins.dec_warp = dec_warp;
    pins.dec_op = dec_op;
    pins.launch_valid = launch_valid;
    pins.launch_base = launch_base;
    pins.launch_mask = launch_mask;
    pins.credit_return = credit_return;
    pins.wb_valid = wb_valid;
    pins.wb_warp0 = wb_warp0;
    pins.wb_warp1 = wb_warp1;
    pins.wb_reg0 = wb_reg0;
    pins.wb_reg1 = wb_reg1;
    pins.br_valid = br_valid;
    pins.br_warp = br_warp;
    pins.br_taken = br_taken;
    pins.br_target = br_target;
    pins.droop = launched_droop;
    pins.alarm = launched_alarm;
    pins.temp = launched_temp;
    model.clock(pins, !core_sync);

    // note the sensor outputs launched at this edge
    if (sensor_bench_pkg::alarm && !launched_alarm) begin
      alarm_edge = model.cycle;
      alarm_last_issue = -1;
      alarms_seen++;
    end
    if (!sensor_bench_pkg::alarm && launched_alarm && alarm_edge >= 0)
      close_alarm();
    launched_droop = sensor_bench_pkg::droop_code;
    launched_alarm = sensor_bench_pkg::alarm;
    launched_temp = sensor_bench_pkg::temp_code;

    // hand the predictions to the neighbours in model-only runs
    predicted_fetch_valid <= model.fetch_out.valid & core_sync_next();
    predicted_fetch_warp <= model.fetch_out.warp;
    predicted_fetch_addr <= model.fetch_out.addr;
    predicted_iss_valid <= model.issue_out.valid & core_sync_next();
    predicted_iss_op <= model.issue_out.op;
    predicted_iss_mask <= model.issue_out.mask;
    predicted_iss_warp <= model.issue_out.warp;
    predicted_launch_ready <= model.launch_ready_reg & core_sync_next();

    if (model.cycle > cycle_limit) begin
      fail($sformatf("watchdog: run still going at cycle %0d", model.cycle));
      finish_run();
    end
  end

  // end a run that stops its own clock or stalls without clk edges
  initial begin
    #150_000;
    fail("watchdog: run still going after 150 us");
    finish_run();
  end

  function automatic bit core_sync_next();
    return rst_n && core_sync_first;
  endfunction

  function automatic void close_alarm();
    int stop;
    if (alarm_last_issue >= alarm_edge)
      stop = alarm_last_issue + 1 - alarm_edge;
    else
      stop = 0;
    if (stop > alarm_to_stop_max)
      alarm_to_stop_max = stop;
    $display("alarm launched at edge %0d: last issue at edge %0d, stop after %0d cycles", alarm_edge,
             alarm_last_issue, stop);
    alarm_edge = -1;
  endfunction

  // check that the handshake outputs fall with the reset pin
  always @(negedge rst_n) begin
    #0.001;
    if (checking && !model_only &&
        (dec_ready !== 1'b0 || launch_ready !== 1'b0 || iss_valid !== 1'b0 || fetch_valid !== 1'b0))
      fail($sformatf("handshake outputs did not fall with rst_n: dec_ready %b launch_ready %b iss_valid %b fetch_valid %b",
                     dec_ready, launch_ready, iss_valid, fetch_valid));
  end

  // ---- sequencing tasks ----

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit quiet();
    return model.idle() && launch_queue.size() == 0 && !launcher_valid && u_ring.idle() &&
           u_collectors.pending_count() == 0 && u_writeback.waiting_releases.size() == 0 &&
           u_branch_unit.waiting_resolutions.size() == 0 && u_front_end.outstanding.size() == 0;
  endfunction

  task automatic wait_quiet(int limit = 20000);
    int waited = 0;
    while (!quiet() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!quiet())
      fail($sformatf("slice not idle after %0d cycles", limit));
    cycles(20);
  endtask

  task automatic set_alarm(bit value);
    @(negedge clk);
    sensor_bench_pkg::alarm = value;
  endtask

  task automatic set_droop(int value);
    @(negedge clk);
    sensor_bench_pkg::droop_code = value;
  endtask

  // The specification's least core reset, which covers three ring_clk periods
  localparam int CORE_RESET_CYCLES = 16;

  // Hold both resets low for the given lengths, then release them
  task automatic reset_both(int core_cycles = CORE_RESET_CYCLES);
    rst_n = 0;
    ring_rst_n = 0;
    fork
      begin
        repeat (core_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1;
      end
      begin
        repeat (4) @(posedge ring_clk);
        #(ring_period_ns / 4.0);
        ring_rst_n = 1;
      end
    join
    checking = 1;
  endtask

  // Carry out the register accesses of the runs in one process, which keeps
  // each call site small in the compiled code.
  localparam int RING_CHECK = 0;
  localparam int RING_WRITE = 1;
  localparam int RING_STATUS = 2;
  localparam int RING_ACCEPT = 3;

  bit ring_request = 0;
  bit ring_watch = 0;
  bit ring_values[bit [31:0]];
  int ring_kind;
  bit ring_write_bit;
  bit [7:0] ring_address;
  bit [31:0] ring_data;
  int ring_expected_status;

  initial begin
    forever begin
      @(posedge ring_clk);
      if (ring_request) begin
        int status;
        bit [31:0] data;
        bit [31:0] later;
        case (ring_kind)
          RING_CHECK: begin
            ring_values.delete();
            ring_watch = 1;
            u_ring.access(0, ring_address, 0, status, data);
            ring_watch = 0;
            void'(model.read_register(ring_address, later));
            if (status != 0)
              fail($sformatf("register 0x%02h read with status %0d", ring_address, status));
            else if (!ring_values.exists(data))
              fail($sformatf("register 0x%02h reads %h, expected %h", ring_address, data, later));
            else
              $display("register 0x%02h reads %h", ring_address, data);
          end
          RING_WRITE: begin
            u_ring.access(1, ring_address, ring_data, status, data);
            if (status != 0)
              fail($sformatf("register 0x%02h written with status %0d", ring_address, status));
            @(posedge clk);
            model.write_register(ring_address, ring_data);
          end
          RING_ACCEPT: begin
            // accept the model's value or the given one, which the model then takes
            ring_values.delete();
            ring_watch = 1;
            u_ring.access(0, ring_address, 0, status, data);
            ring_watch = 0;
            if (status != 0)
              fail($sformatf("register 0x%02h read with status %0d", ring_address, status));
            else if (data == ring_data)
              model.write_register(ring_address, ring_data);
            else if (!ring_values.exists(data))
              fail($sformatf("register 0x%02h reads %h, expected %h or the model's value", ring_address, data,
                             ring_data));
            $display("register 0x%02h reads %h", ring_address, data);
          end
          default: begin
            u_ring.access(ring_write_bit, ring_address, 32'h1234_5678, status, data);
            if (status != ring_expected_status)
              fail($sformatf("access to 0x%02h answered status %0d, expected %0d", ring_address, status,
                             ring_expected_status));
          end
        endcase
        ring_request = 0;
      end
    end
  end

  task automatic ring_operation(int kind, bit write, bit [7:0] address, bit [31:0] data, int expected_status);
    if (model_only)
      return;
    ring_kind = kind;
    ring_write_bit = write;
    ring_address = address;
    ring_data = data;
    ring_expected_status = expected_status;
    ring_request = 1;
    while (ring_request)
      @(posedge ring_clk);
  endtask

  // Read a register and compare it with the model
  task automatic check_register(bit [7:0] address);
    ring_operation(RING_CHECK, 0, address, 0, 0);
  endtask

  task automatic write_register(bit [7:0] address, bit [31:0] data);
    ring_operation(RING_WRITE, 1, address, data, 0);
  endtask

  task automatic expect_status(bit write, bit [7:0] address, int expected_status);
    ring_operation(RING_STATUS, write, address, 0, expected_status);
  endtask

  // Check the idle state at the end of every run
  task automatic final_checks();
    wait_quiet();
    if (launch_ready !== 1'b1 && !model_only)
      fail("launch_ready is low with every slot free");
    check_register(8'h06);
    check_register(8'h05);
    check_register(8'h01);
    if (model.credit_word() != 32'h0088_8888)
      fail($sformatf("credits at idle are %h (issues %p, returns %p)", model.credit_word(), u_collectors.issued_count,
                     u_collectors.returned_count));
  endtask

  function automatic void require(string name, int count);
    $display("coverage %s %0d", name, count);
    if (count == 0)
      fail($sformatf("run did not reach: %s", name));
  endfunction

  task automatic finish_run();
    if (alarm_edge >= 0)
      close_alarm();
    $display("issued %0d ops in %0d cycles; %0d launches", issues, model.cycle, launches_accepted);
    $display("front end held up to %0d requests, up to %0d of one warp, and broke its limits %0d times",
             u_front_end.peak, u_front_end.warp_peak, u_front_end.limit_failures);
    $display("%0d ring frames checked, %0d lost to ring resets", u_ring.frames_checked, u_ring.frames_lost);
    $display("FIGURE cycles %0d", model.cycle);
    $display("FIGURE select_to_issue_cycles %0d", select_to_issue_max);
    $display("FIGURE alarm_to_stop_cycles %0d", alarm_to_stop_max);
    if (select_to_issue_max > 8)
      fail($sformatf("select to issue took %0d cycles", select_to_issue_max));
    if (alarm_to_stop_max > 4)
      fail($sformatf("alarm to stop took %0d cycles", alarm_to_stop_max));
    if (mismatches > 0)
      $display("%0d mismatches against the model", mismatches);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic real window_gops();
    return real'(window_lanes) / (real'(window_end - window_start) * period_ns);
  endfunction

  // ---- programs for the directed runs ----

  // If and else paths that meet again at the lowest PC
  function automatic void build_if_else(bit [47:0] base);
    int id = new_program(base);
    void'(emit(id, op_plain(0, 1, 3)));
    void'(emit(id, op_branch(1, BRANCH_FIXED, 32'hFFFF_0000, 5)));
    void'(emit(id, op_plain(2, 1, 4, 1, 3)));
    void'(emit(id, op_plain(3, 0, 0, 1, 4)));
    void'(emit(id, op_branch(4, BRANCH_FIXED, 32'hFFFF_FFFF, 7)));
    void'(emit(id, op_plain(5, 1, 5, 1, 3)));
    void'(emit(id, op_plain(0, 0, 0, 1, 5)));
    void'(emit(id, op_plain(1, 1, 6, 1, 4, 1, 5)));
    void'(emit(id, op_barrier(CLASS_EXIT, 0)));
  endfunction

  // Lanes 0-15 exit before lanes 16-31 arrive at barrier 0
  function automatic void build_exit_first(bit [47:0] base);
    int id = new_program(base);
    void'(emit(id, op_barrier(CLASS_SETUP, 0)));
    void'(emit(id, op_branch(0, BRANCH_FIXED, 32'hFFFF_0000, 3)));
    void'(emit(id, op_barrier(CLASS_EXIT, 0)));
    void'(emit(id, op_plain(1, 1, 9)));
    void'(emit(id, op_barrier(CLASS_ARRIVE, 0)));
    void'(emit(id, op_plain(2, 0, 0, 1, 9)));
    void'(emit(id, op_barrier(CLASS_EXIT, 0)));
  endfunction

  // Lanes 0-15 arrive at barrier 1, lanes 16-31 then exit and release them
  function automatic void build_arrive_first(bit [47:0] base);
    int id = new_program(base);
    void'(emit(id, op_barrier(CLASS_SETUP, 1)));
    void'(emit(id, op_branch(0, BRANCH_FIXED, 32'hFFFF_0000, 5)));
    void'(emit(id, op_plain(1, 1, 9)));
    void'(emit(id, op_barrier(CLASS_ARRIVE, 1)));
    void'(emit(id, op_plain(2, 0, 0, 1, 9)));
    void'(emit(id, op_plain(3, 1, 10)));
    void'(emit(id, op_barrier(CLASS_EXIT, 1)));
  endfunction

  // Lanes wait at barriers 2 and 5, and one exit releases both
  function automatic void build_two_barriers(bit [47:0] base);
    int id = new_program(base);
    void'(emit(id, op_branch(0, BRANCH_FIXED, 32'h0000_FF00, 2)));
    void'(emit(id, op_barrier(CLASS_SETUP, 2)));
    void'(emit(id, op_branch(1, BRANCH_FIXED, 32'h0000_00FF, 4)));
    void'(emit(id, op_barrier(CLASS_SETUP, 5)));
    void'(emit(id, op_branch(2, BRANCH_FIXED, 32'hFFFF_FF00, 7)));
    void'(emit(id, op_barrier(CLASS_ARRIVE, 2)));
    void'(emit(id, op_branch(3, BRANCH_FIXED, 32'hFFFF_FFFF, 20)));
    void'(emit(id, op_branch(4, BRANCH_FIXED, 32'hFFFF_0000, 10)));
    void'(emit(id, op_barrier(CLASS_ARRIVE, 5)));
    void'(emit(id, op_branch(5, BRANCH_FIXED, 32'hFFFF_FFFF, 20)));
    void'(emit(id, op_plain(0, 1, 11)));
    void'(emit(id, op_barrier(CLASS_EXIT, 7)));
    while (program_length[id] < 20)
      void'(emit(id, op_plain(1, 0, 0)));
    void'(emit(id, op_plain(2, 0, 0, 1, 11)));
    void'(emit(id, op_barrier(CLASS_EXIT, 0)));
  endfunction

  // An exit re-checks a barrier that still has a participant to come
  function automatic void build_exit_no_release(bit [47:0] base);
    int id = new_program(base);
    void'(emit(id, op_barrier(CLASS_SETUP, 6)));
    void'(emit(id, op_branch(0, BRANCH_FIXED, 32'hFFFF_FF00, 4)));
    void'(emit(id, op_barrier(CLASS_ARRIVE, 6)));
    void'(emit(id, op_branch(1, BRANCH_FIXED, 32'hFFFF_FFFF, 9)));
    void'(emit(id, op_branch(2, BRANCH_FIXED, 32'hFFFF_0000, 7)));
    void'(emit(id, op_barrier(CLASS_EXIT, 6)));
    void'(emit(id, op_plain(3, 0, 0)));
    void'(emit(id, op_plain(4, 1, 12)));
    void'(emit(id, op_barrier(CLASS_ARRIVE, 6)));
    void'(emit(id, op_plain(5, 0, 0, 1, 12)));
    void'(emit(id, op_barrier(CLASS_EXIT, 6)));
  endfunction

  // An arrive releases a barrier, and a later exit must not re-check it
  function automatic void build_release_then_exit(bit [47:0] base, int barrier);
    int id = new_program(base);
    void'(emit(id, op_barrier(CLASS_SETUP, barrier)));
    void'(emit(id, op_branch(0, BRANCH_FIXED, 32'hFFFF_0000, 4)));
    void'(emit(id, op_barrier(CLASS_ARRIVE, barrier)));
    void'(emit(id, op_branch(1, BRANCH_FIXED, 32'hFFFF_FFFF, 5)));
    void'(emit(id, op_barrier(CLASS_ARRIVE, barrier)));
    void'(emit(id, op_branch(2, BRANCH_FIXED, 32'hFFFF_0000, 7)));
    void'(emit(id, op_barrier(CLASS_EXIT, barrier)));
    void'(emit(id, op_plain(3, 1, 13)));
    void'(emit(id, op_barrier(CLASS_EXIT, barrier)));
  endfunction

  // Lanes wait at one barrier while the others set up another and exit
  function automatic void build_setup_while_waiting(bit [47:0] base, int waited, int other);
    int id = new_program(base);
    void'(emit(id, op_barrier(CLASS_SETUP, waited)));
    void'(emit(id, op_branch(0, BRANCH_FIXED, 32'hFFFF_0000, 3)));
    void'(emit(id, op_barrier(CLASS_ARRIVE, waited)));
    void'(emit(id, op_barrier(CLASS_SETUP, other)));
    void'(emit(id, op_plain(1, 1, 14)));
    void'(emit(id, op_barrier(CLASS_EXIT, other)));
  endfunction

  // Peel off two lanes a step: the rest wait at barrier k while the two set up
  // barrier k+1 and exit, and the exit's re-check releases the rest
  function automatic void build_peel(bit [47:0] base);
    int id = new_program(base);
    for (int k = 0; k < 15; k++) begin
      void'(emit(id, op_barrier(CLASS_SETUP, k)));
      void'(emit(id, op_branch(k % 6, BRANCH_FIXED, 32'h3 << (2 * k), 100 + 3 * k)));
      void'(emit(id, op_barrier(CLASS_ARRIVE, k)));
      emit_at(id, 100 + 3 * k, op_barrier(CLASS_SETUP, k + 1));
      emit_at(id, 101 + 3 * k, op_barrier(CLASS_EXIT, k));
    end
    void'(emit(id, op_plain(0, 1, 15)));
    void'(emit(id, op_barrier(CLASS_EXIT, 0)));
  endfunction

  // Barrier ops and exits that name pipe 0 but take no credit
  function automatic void build_barrier_heavy(bit [47:0] base, int plain_ops, int pipe);
    int id = new_program(base);
    for (int i = 0; i < 6; i++) begin
      void'(emit(id, op_barrier(CLASS_SETUP, i, 0)));
      void'(emit(id, op_barrier(CLASS_ARRIVE, i, 0)));
    end
    for (int i = 0; i < plain_ops; i++)
      void'(emit(id, op_plain(pipe, i % 2, 20 + i % 4)));
    void'(emit(id, op_barrier(CLASS_EXIT, 0, 0)));
  endfunction

  // Lanes 0-14 each wait at their own barrier, and lane 15 at barrier 15,
  // which waits for lane 16 alone. Lane 16 exits while lanes 17-31 stand at
  // PC 100, so the exit re-checks 16 barriers while those lanes could run.
  // The lanes that stay behind are released one by one, each by the exit of
  // the lane after it.
  function automatic void build_stale_search(bit [47:0] base);
    int id = new_program(base);

    // peel lanes 0-14 off to their own arrive
    for (int k = 0; k < 15; k++) begin
      void'(emit(id, op_barrier(CLASS_SETUP, k)));
      void'(emit(id, op_branch(k % 6, BRANCH_FIXED, 32'h1 << k, 40 + 2 * k)));
      emit_at(id, 40 + 2 * k, op_barrier(CLASS_ARRIVE, k));
      emit_at(id, 41 + 2 * k, op_barrier(CLASS_EXIT, 0));
    end

    // send lanes 17-31 ahead, set up barrier 15 for lanes 15 and 16, and split them
    void'(emit(id, op_branch(0, BRANCH_FIXED, 32'hFFFE_0000, 305)));
    void'(emit(id, op_barrier(CLASS_SETUP, 15)));
    void'(emit(id, op_branch(1, BRANCH_FIXED, 32'h0001_0000, 300)));
    void'(emit(id, op_branch(2, BRANCH_FIXED, 32'h0000_8000, 199)));
    emit_at(id, 199, op_barrier(CLASS_ARRIVE, 15));

    // lane 16 joins lanes 17-31, and all go back to PC 99
    for (int pc = 300; pc < 305; pc++)
      emit_at(id, pc, op_plain(pc % 6, 1, 16 + pc % 4, 1, 16 + (pc + 1) % 4));
    emit_at(id, 305, op_branch(3, BRANCH_FIXED, 32'hFFFF_FFFF, 99));
    emit_at(id, 99, op_branch(4, BRANCH_FIXED, 32'h0001_0000, 90));

    // lane 16 exits below lanes 17-31
    emit_at(id, 90, op_plain(5, 1, 20, 1, 17));
    emit_at(id, 91, op_barrier(CLASS_EXIT, 0));

    // lanes 17-31 run on from PC 100 and meet lane 15 at PC 200
    for (int pc = 100; pc < 110; pc++)
      emit_at(id, pc, op_plain(pc % 6, pc % 2, 21 + pc % 3, 1, 21 + (pc + 2) % 3));
    emit_at(id, 110, op_branch(0, BRANCH_FIXED, 32'hFFFF_FFFF, 200));
    for (int pc = 200; pc < 204; pc++)
      emit_at(id, pc, op_plain(pc % 6, 1, 24, 1, 24));
    emit_at(id, 204, op_barrier(CLASS_EXIT, 0));
  endfunction

  // Barrier ops of all warps of a half meet at the bank: lanes 0-15 arrive
  // first at barrier gate and then at barrier held, lanes 16-31 arrive at
  // gate, set up barrier other while lanes wait at held, and exit, which
  // releases held.
  function automatic void build_bank_meet(bit [47:0] base, int held, int gate, int other);
    int id = new_program(base);
    void'(emit(id, op_barrier(CLASS_SETUP, held)));
    void'(emit(id, op_barrier(CLASS_SETUP, gate)));
    void'(emit(id, op_branch(0, BRANCH_FIXED, 32'hFFFF_0000, 10)));
    void'(emit(id, op_barrier(CLASS_ARRIVE, gate)));
    void'(emit(id, op_barrier(CLASS_ARRIVE, held)));
    void'(emit(id, op_plain(1, 1, 30, 1, 31)));
    void'(emit(id, op_barrier(CLASS_EXIT, 0)));
    emit_at(id, 10, op_barrier(CLASS_ARRIVE, gate));
    emit_at(id, 11, op_barrier(CLASS_SETUP, other));
    emit_at(id, 12, op_barrier(CLASS_ARRIVE, other));
    emit_at(id, 13, op_plain(2, 1, 31, 1, 30));
    emit_at(id, 14, op_barrier(CLASS_EXIT, 0));
  endfunction

  // ---- per-lane issue ledger ----
  // Each lane of a program with fixed branches follows one path, whatever the
  // order in which the slice runs its lanes. The ledger counts what every lane
  // of every launch issued, and compares it with that path: each op once.
  bit ledger_on = 0;
  bit ledger_tracked[int];
  int ledger_seen[string];
  int ledger_program[string];

  function automatic void ledger_note(bit [4:0] warp, bit [31:0] mask, bit [31:0] pc);
    string instance_key = $sformatf("%0d.%0d", warp, model.launch_count[warp]);
    if (!program_of_base.exists(model.base[warp]) || !ledger_tracked.exists(program_of_base[model.base[warp]]))
      return;
    ledger_program[instance_key] = program_of_base[model.base[warp]];
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane])
        ledger_seen[$sformatf("%s/%0d/%0d", instance_key, lane, pc)]++;
  endfunction

  function automatic void ledger_clear();
    ledger_tracked.delete();
    ledger_seen.delete();
    ledger_program.delete();
  endfunction

  // Compare the ledger with each lane's path; return the number of lane-ops checked
  function automatic int ledger_check(string case_name, int launches, output int misses);
    int expected[string];
    int checked = 0;
    misses = 0;
    if (ledger_program.size() != launches) begin
      misses++;
      fail($sformatf("%s: %0d launches issued ops, expected %0d", case_name, ledger_program.size(), launches));
    end
    foreach (ledger_program[instance_key]) begin
      int id = ledger_program[instance_key];
      for (int lane = 0; lane < LANES; lane++) begin
        bit [31:0] pc = 0;
        for (int step = 0; step < 4096; step++) begin
          bit [127:0] op;
          if (!code.exists(code_key(id, pc))) begin
            misses++;
            fail($sformatf("%s: lane %0d of program %0d runs off its code at pc %0d", case_name, lane, id, pc));
            break;
          end
          op = code[code_key(id, pc)];
          if (op_class(op) == CLASS_EXIT)
            break;
          if (issues_south(op))
            expected[$sformatf("%s/%0d/%0d", instance_key, lane, pc)]++;
          if (op_class(op) == CLASS_BRANCH && op[64 + lane])
            pc = op[63:48];
          else
            pc++;
        end
      end
    end
    foreach (expected[key]) begin
      checked += expected[key];
      if (!ledger_seen.exists(key) || ledger_seen[key] != expected[key]) begin
        misses++;
        fail($sformatf("%s: warp.launch/lane/pc %s issued %0d times, expected %0d", case_name, key,
                       ledger_seen.exists(key) ? ledger_seen[key] : 0, expected[key]));
      end
    end
    foreach (ledger_seen[key]) begin
      if (!expected.exists(key)) begin
        misses++;
        fail($sformatf("%s: warp.launch/lane/pc %s issued %0d times, expected never", case_name, key,
                       ledger_seen[key]));
      end
    end
    return checked;
  endfunction

  // Print one line for a directed case
  function automatic void case_result(string name, int errors_before, string text, bit reached);
    bit passed = reached && error_count == errors_before;
    if (!reached)
      fail($sformatf("case %s did not reach its condition", name));
    $display("CASE %s %s: %s", name, passed ? "pass" : "FAIL", text);
  endfunction

  // ---- run tasks ----

  task automatic wait_launches();
    while (launch_queue.size() != 0 || launcher_valid)
      @(posedge clk);
  endtask

  // Raise short alarms at random times until told to stop
  bit alarm_pulses_on = 0;
  task automatic alarm_pulses(int gap_min, int gap_max, int length_min, int length_max);
    alarm_pulses_on = 1;
    while (alarm_pulses_on) begin
      cycles(random_between(gap_min, gap_max));
      if (!alarm_pulses_on)
        break;
      set_alarm(1);
      cycles(random_between(length_min, length_max));
      set_alarm(0);
    end
  endtask

  // Raise a short alarm when a checked head depends on the op in flight
  // ahead of it, so that the cancel frees the entry the head waits on.
  task automatic cancel_dependents(int count);
    int done = 0;
    while (done < count) begin
      bit hit = 0;
      @(posedge clk);
      for (int w = 0; w < WARPS; w++)
        if (model.in_flight[w] && model.flight[w].kind == KIND_OP && model.flight[w].entry >= 0 &&
            model.head_checked[w] && model.dependence[w][model.flight[w].entry] &&
            model.cycle - model.flight[w].pick_cycle <= 2)
          hit = 1;
      if (hit && !sensor_bench_pkg::alarm) begin
        set_alarm(1);
        cycles(2);
        set_alarm(0);
        cycles(20);
        done++;
      end
    end
  endtask

  function automatic bit [31:0] random_mask();
    bit [31:0] mask = $urandom;
    return (mask == 0) ? 32'h1 : mask;
  endfunction

  // ---- directed cases from the second review ----

  // Release a held resolution of a timing warp so that its pass starts in the
  // cycle before, or in the cycle of, the end of an exit's re-check
  bit resolution_timing_on = 0;
  task automatic time_resolutions(bit [31:0] timing_warps, bit [31:0] watched);
    int turn = 0;
    resolution_timing_on = 1;
    while (resolution_timing_on) begin
      @(negedge clk);
      branch_hold_warps = timing_warps;
      for (int w = 0; w < WARPS; w++) begin
        if (watched[w] && model.barrier_busy[w] && !model.in_flight[w] && model.barrier_class[w] == CLASS_EXIT &&
            model.barrier_end_edge[w] == model.cycle + 3 - (turn % 2)) begin
          branch_hold_warps = 0;
          turn++;
          break;
        end
      end
    end
    branch_hold_warps = 0;
  endtask

  task automatic case_r12();
    int errors_before;
    int misses;
    int checked;
    int search_before;
    int recheck_before;
    int release_before;
    int after_resolve_before;
    int behind_resolve_before;
    bit [47:0] base = program_base(200);
    bit all_done;
    string text;
    $display("case R12: 24 warps with lanes at 16 barriers, timing-warp loops timed against the releases");
    wait_quiet();
    errors_before = error_count;
    search_before = model.count_search;
    recheck_before = model.count_exit_recheck;
    release_before = model.count_exit_release;
    after_resolve_before = model.count_release_after_resolve;
    behind_resolve_before = model.count_search_behind_resolve;
    frontend_latency_min = 1;
    frontend_latency_max = 6;
    branch_delay_min = 0;
    branch_delay_max = 3;
    ledger_clear();

    // timing warps take slots 0-7 of the empty slice
    for (int i = 0; i < 8; i++) begin
      void'(build_loop(program_base(201 + i), 3, 40, i));
      launch(program_base(201 + i));
    end
    build_stale_search(base);
    ledger_tracked[program_of_base[base]] = 1;
    for (int i = 0; i < 24; i++)
      launch(base);
    fork
      time_resolutions(32'h0000_00FF, 32'hFFFF_FF00);
    join_none
    ledger_on = 1;
    wait_launches();

    // let the timing warps go once every warp of the case has left
    for (int waited = 0; waited < 30000; waited++) begin
      @(posedge clk);
      all_done = 1;
      for (int w = 8; w < WARPS; w++)
        if (model.live[w])
          all_done = 0;
      if (all_done)
        break;
    end
    if (!all_done)
      fail("R12: warps of the case still live after 30000 cycles");
    resolution_timing_on = 0;
    wait_quiet();
    ledger_on = 0;
    checked = model_only ? 0 : ledger_check("R12", 24, misses);
    ledger_clear();
    text = $sformatf("%0d lane-ops checked against each lane's path, %0d missing or repeated; ", checked, misses);
    text = {text, $sformatf("%0d exits re-checked barriers, %0d releases by exits, %0d search passes; ",
                            model.count_exit_recheck - recheck_before, model.count_exit_release - release_before,
                            model.count_search - search_before)};
    text = {text, $sformatf("%0d releases just after a resolution pass started, %0d search requests behind one",
                            model.count_release_after_resolve - after_resolve_before,
                            model.count_search_behind_resolve - behind_resolve_before)};
    case_result("R12", errors_before, text,
                (model_only || checked > 0) && model.count_release_after_resolve > after_resolve_before &&
                model.count_search_behind_resolve > behind_resolve_before);
  endtask

  task automatic case_r13();
    int errors_before;
    int misses;
    int checked = 0;
    int after_pick_before;
    int pair_before;
    int recheck_before;
    int arrive_wait_before;
    int arrive_release_before;
    int exit_release_before;
    string text;
    $display("case R13: every slot runs barrier ops that meet at the bank of its half");
    wait_quiet();
    errors_before = error_count;
    after_pick_before = model.count_bank_wait_after_pick;
    pair_before = model.count_bank_wait_pair01;
    recheck_before = model.count_bank_wait_recheck;
    arrive_wait_before = model.count_arrive_wait;
    arrive_release_before = model.count_arrive_release;
    exit_release_before = model.count_exit_release;
    frontend_latency_min = 1;
    frontend_latency_max = 1;
    branch_delay_min = 0;
    branch_delay_max = 0;
    for (int round = 0; round < 2; round++) begin
      bit [47:0] base = program_base(210 + round);
      ledger_clear();
      ledger_on = 1;
      if (round == 0)
        build_bank_meet(base, 1, 3, 6);
      else
        build_bank_meet(base, 9, 12, 1);
      ledger_tracked[program_of_base[base]] = 1;
      for (int i = 0; i < WARPS; i++)
        launch(base);
      wait_launches();
      wait_quiet();
      ledger_on = 0;
      if (!model_only)
        checked += ledger_check("R13", WARPS, misses);
    end
    ledger_clear();
    frontend_latency_max = 6;
    branch_delay_max = 3;
    text = $sformatf("%0d lane-ops checked; %0d arrives waited, %0d released, %0d releases by exits; ", checked,
                     model.count_arrive_wait - arrive_wait_before, model.count_arrive_release - arrive_release_before,
                     model.count_exit_release - exit_release_before);
    text = {text, $sformatf("a barrier op waited for a pick of the cycle before %0d times (arrives of warps 0, 1: %0d), ",
                            model.count_bank_wait_after_pick - after_pick_before,
                            model.count_bank_wait_pair01 - pair_before)};
    text = {text, $sformatf("for an exit's re-check %0d times", model.count_bank_wait_recheck - recheck_before)};
    case_result("R13", errors_before, text,
                (model_only || checked > 0) && model.count_bank_wait_pair01 > pair_before &&
                model.count_bank_wait_recheck > recheck_before);
  endtask

  task automatic case_r14();
    int errors_before;
    int flush_before;
    int flush_two_before;
    int stale_before;
    int release_before;
    string text;
    $display("case R14: slow answers after every branch, arrive and exit, in every slot");
    wait_quiet();
    errors_before = error_count;
    flush_before = model.count_flush_outstanding;
    flush_two_before = model.count_flush_two_outstanding;
    stale_before = model.count_stale_drop;
    release_before = model.count_exit_release + model.count_arrive_release;
    u_front_end.warp_peak = 0;
    u_front_end.slow_answers = 0;
    frontend_slow_latency = 45;
    branch_delay_min = 0;
    branch_delay_max = 2;
    for (int i = 0; i < WARPS; i++) begin
      if (i % 2 == 0)
        void'(build_loop(program_base(220 + i), 3, 5, i));
      else
        build_peel(program_base(220 + i));
      launch(program_base(220 + i));
    end
    wait_launches();
    wait_quiet();
    frontend_slow_latency = 0;
    text = $sformatf("%0d slow answers; %0d flushes met requests outstanding, %0d met two; ",
                     u_front_end.slow_answers, model.count_flush_outstanding - flush_before,
                     model.count_flush_two_outstanding - flush_two_before);
    text = {text, $sformatf("%0d responses dropped as stale; %0d barrier releases; ",
                            model.count_stale_drop - stale_before,
                            model.count_exit_release + model.count_arrive_release - release_before)};
    text = {text, $sformatf("front end held up to %0d requests of one warp, limits broken %0d times",
                            u_front_end.warp_peak, u_front_end.limit_failures)};
    case_result("R14", errors_before, text,
                model.count_flush_two_outstanding > flush_two_before && u_front_end.warp_peak == 2);
  endtask

  // ---- runs ----

  task automatic run_workload();
    real gops;
    real start_ns;
    frontend_latency_min = 1;
    frontend_latency_max = 4;
    collector_delay_min = 1;
    collector_delay_max = 10;
    writeback_delay_min = 2;
    writeback_delay_max = 16;
    reset_both();
    for (int i = 0; i < 32; i++) begin
      void'(build_straight(program_base(i), 240, i));
      launch(program_base(i));
    end
    wait_launches();
    cycles(100);
    window_start = model.cycle;
    window_end = window_start + 3000;
    start_ns = $realtime;
    cycles(3000);
    gops = window_gops();
    $display("steady window: %0d ops, %0d lanes in %0d cycles", window_issues, window_lanes, window_end - window_start);
    $display("FIGURE lane_gops %0.3f", gops);
    $display("FIGURE window_start_ns %0.1f", start_ns);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    if (gops < 27.2)
      fail($sformatf("lane_gops %0.3f is below 27.2", gops));
    final_checks();
  endtask

  task automatic run_branch_loop();
    real gops;
    frontend_latency_min = 1;
    frontend_latency_max = 4;
    branch_delay_min = 0;
    branch_delay_max = 3;
    reset_both();
    for (int i = 0; i < 32; i++) begin
      void'(build_loop(program_base(i), 7, 14, i));
      launch(program_base(i));
    end
    wait_launches();
    cycles(150);
    window_start = model.cycle;
    window_end = window_start + 2000;
    cycles(2000);
    gops = window_gops();
    $display("steady window: %0d ops, %0d lanes in %0d cycles", window_issues, window_lanes, window_end - window_start);
    $display("FIGURE branch_lane_gops %0.3f", gops);
    case_r14();
    final_checks();
    require("resolution passes", model.count_resolve);
  endtask

  task automatic run_diverge();
    int next = 0;
    reset_both();
    build_if_else(program_base(next));
    launch(program_base(next++));
    launch(program_base(0), 32'h0F0F_0F0F);
    build_exit_first(program_base(next));
    launch(program_base(next++));
    build_arrive_first(program_base(next));
    launch(program_base(next++));
    build_two_barriers(program_base(next));
    launch(program_base(next++));
    build_exit_no_release(program_base(next));
    launch(program_base(next++));
    build_far(program_base(next), 16'hA5C3);
    launch(program_base(next++));
    for (int barrier = 0; barrier < 16; barrier++) begin
      build_release_then_exit(program_base(next), barrier);
      launch(program_base(next++));
      build_setup_while_waiting(program_base(next), barrier, (barrier + 5) % 16);
      launch(program_base(next++));
    end
    for (int i = 0; i < 12; i++) begin
      void'(build_random(program_base(next), 40, 8, 20, 1, 7));
      launch(program_base(next++), (i % 3 == 0) ? 32'hFFFF_FFFF : random_mask());
    end
    // run the peeling program in every slot
    build_peel(program_base(next));
    for (int i = 0; i < 32; i++)
      launch(program_base(next));
    next++;

    // run the barrier programs in the second half of the slots too
    for (int i = 1; i < 7; i++)
      launch(program_base(i));
    launch(program_base(1), 32'h8000_0001);
    launch(program_base(2), 32'h0001_8000);
    case_r12();
    case_r13();
    final_checks();
    require("arrive that releases", model.count_arrive_release);
    require("arrive that waits", model.count_arrive_wait);
    require("exit that re-checks barriers", model.count_exit_recheck);
    require("release by an exit", model.count_exit_release);
    require("exit that leaves a barrier waiting", model.count_exit_no_release);
    require("search passes", model.count_search);
  endtask

  task automatic run_scoreboard();
    frontend_latency_min = 1;
    frontend_latency_max = 10;
    writeback_delay_min = 4;
    writeback_delay_max = 70;
    writeback_double_percent = 30;
    reset_both();

    // fill every entry of one warp while releases are held
    begin
      int id = new_program(program_base(40));
      for (int i = 0; i < 8; i++)
        void'(emit(id, op_plain(i % 6, 1, 40 + i)));
      void'(emit(id, op_plain(0, 1, 50, 1, 40, 1, 47)));
      void'(emit(id, op_barrier(CLASS_EXIT, 0)));
      writeback_hold = 1;
      launch(program_base(40));
      cycles(150);
      writeback_hold = 0;
      wait_quiet();
    end

    for (int i = 0; i < 6; i++) begin
      void'(build_random(program_base(i), 90, 8, 4, 0, 5));
      launch(program_base(i));
    end
    fork
      alarm_pulses(60, 160, 1, 5);
      cancel_dependents(6);
    join_none
    cycles(900);
    for (int i = 6; i < 10; i++) begin
      void'(build_random(program_base(i), 60, 7, 4, 0, 5));
      launch(program_base(i));
    end
    cycles(600);
    alarm_pulses_on = 0;
    set_alarm(0);
    wait_quiet();

    // use every slot, with cancels landing on all of them
    fork
      alarm_pulses(25, 70, 1, 3);
    join_none
    for (int i = 10; i < 42; i++) begin
      void'(build_random(program_base(i), 40, 8, 4, 0, 5));
      launch(program_base(i));
    end
    wait_launches();
    cycles(800);
    alarm_pulses_on = 0;
    set_alarm(0);
    wait_quiet();

    // put old warps in the top slots, which run alone once the others have left
    frontend_pause = 1;
    for (int i = 42; i < 70; i++) begin
      int id = new_program(program_base(i));
      void'(emit(id, op_plain(i % 6, 1, 3)));
      void'(emit(id, op_barrier(CLASS_EXIT, 0)));
      launch(program_base(i));
    end
    for (int i = 70; i < 74; i++) begin
      void'(build_random(program_base(i), 70, 8, 4, 0, 5));
      launch(program_base(i));
    end
    wait_launches();
    frontend_pause = 0;
    writeback_delay_min = 20;
    writeback_delay_max = 120;
    fork
      alarm_pulses(15, 40, 1, 3);
      cancel_dependents(6);
    join_none
    cycles(300);
    wait_quiet();
    alarm_pulses_on = 0;
    set_alarm(0);
    inject_release_warp = 31;
    inject_release_reg = 77;
    cycles(10);
    check_register(8'h01);
    write_register(8'h01, 32'h1);
    check_register(8'h01);
    final_checks();
    require("entries full", model.count_entries_full);
    require("release in the cycle of a head check", model.count_release_at_check);
    require("two releases of one register", model.count_double_release);
    require("cancel of an op the next head depends on", model.count_cancel_with_dependent);
    require("cancels", model.count_cancel);
  endtask

  task automatic run_credits();
    collector_delay_min = 1;
    collector_delay_max = 16;
    reset_both();
    for (int i = 0; i < 20; i++) begin
      build_barrier_heavy(program_base(i), 6, 0);
      launch(program_base(i));
    end
    wait_quiet();
    check_register(8'h06);

    // hold every return so that pipes run dry
    collector_hold = 1;
    for (int i = 20; i < 28; i++) begin
      void'(build_straight(program_base(i), 20, (i % 2) * 3));
      launch(program_base(i));
    end
    cycles(300);
    check_register(8'h06);
    collector_hold = 0;
    wait_quiet();
    check_register(8'h06);

    // return a credit at full count, which sets an error bit
    inject_credit_pipe = 3;
    cycles(10);
    check_register(8'h01);
    check_register(8'h06);
    write_register(8'h01, 32'h4);
    check_register(8'h01);
    final_checks();
    require("pipe with no credit", model.count_credit_zero);
    require("barrier op waiting for its bank", model.count_bank_wait);
  endtask

  task automatic run_alarm();
    int next = 0;
    frontend_latency_min = 1;
    frontend_latency_max = 5;
    branch_delay_min = 0;
    branch_delay_max = 8;
    reset_both();
    for (int i = 0; i < 24; i++) begin
      if (i % 2 == 0)
        void'(build_straight(program_base(next), 110, i));
      else
        void'(build_loop(program_base(next), 7, 9, i));
      launch(program_base(next++));
    end
    wait_launches();
    cycles(200);

    // raise a 20-cycle alarm during traffic, with launch passes going on
    set_alarm(1);
    for (int i = 0; i < 3; i++) begin
      void'(build_straight(program_base(next), 30, i));
      launch(program_base(next++));
    end
    cycles(20);
    set_alarm(0);
    cycles(150);

    // hold picks to one in four with the droop at and above the reset threshold
    set_droop(52);
    cycles(150);
    set_droop(48);
    cycles(60);
    set_droop(47);
    cycles(60);
    set_droop(10);
    cycles(20);
    write_register(8'h02, 32'h0001_0214);
    set_droop(20);
    cycles(60);
    set_droop(19);
    cycles(30);
    set_droop(30);
    cycles(120);
    set_droop(10);
    write_register(8'h02, 32'h0001_0014);
    set_droop(40);
    cycles(60);
    set_droop(10);
    write_register(8'h02, 32'h0000_0f14);
    set_droop(40);
    cycles(60);
    set_droop(10);
    write_register(8'h02, THROTTLE_RESET);

    // send a burst of resolutions, then a burst of launches
    branch_hold = 1;
    cycles(60);
    branch_hold = 0;
    cycles(3);
    set_alarm(1);
    cycles(20);
    set_alarm(0);
    for (int i = 0; i < 16; i++) begin
      void'(build_loop(program_base(next), 7, 3, i));
      launch(program_base(next++));
    end
    cycles(300);
    set_alarm(1);
    cycles(20);
    set_alarm(0);
    final_checks();
    require("alarms", alarms_seen);
    require("throttle holds", model.count_throttle_hold);
    require("cancels", model.count_cancel);
    require("passes during an alarm", model.count_pass_during_alarm);
    if (alarm_to_stop_max == 0)
      fail("no op was stopped by an alarm");
  endtask

  task automatic run_pick_order();
    bit [47:0] ones = 48'hFFFF_FFFF_FFFF;
    frontend_latency_min = 1;
    frontend_latency_max = 3;
    writeback_delay_min = 3;
    writeback_delay_max = 25;
    collector_delay_min = 1;
    collector_delay_max = 8;
    reset_both();
    void'(build_straight(ones, 40, 0));
    launch(ones, 32'hFFFF_FFFF);
    for (int i = 0; i < 6; i++) begin
      void'(build_random(program_base(i), 80, 6, 8, 0, 5));
      launch(program_base(i));
    end
    cycles(400);
    for (int i = 6; i < 9; i++) begin
      void'(build_random(program_base(i), 60, 10, 8, 0, 5));
      launch(program_base(i));
    end
    final_checks();
    require("greedy warp kept while in flight", model.count_greedy_kept_in_flight);
    require("greedy warp changed", model.count_greedy_changed);
  endtask

  // Pull the core reset alone at a phase of the clk cycle, for the given cycles
  task automatic core_reset_at(real phase, int length, bit hold_valids);
    @(posedge clk);
    #(phase * period_ns);
    rst_n = 0;
    if (hold_valids)
      force_valids = 1;
    #(length * period_ns);
    force_valids = 0;
    rst_n = 1;
  endtask

  // Pull the ring reset alone; a held frame can go on for some cycles after it
  task automatic ring_reset_at(real phase, int length, bit hold_frame, int hold_after = 0);
    @(posedge ring_clk);
    #(phase * ring_period_ns);
    ring_rst_n = 0;
    if (hold_frame)
      force_ring_frame = 1;
    #(length * ring_period_ns);
    ring_rst_n = 1;
    repeat (hold_after) @(posedge ring_clk);
    force_ring_frame = 0;
  endtask

  task automatic wait_ring_active();
    while (!u_ring.node_active)
      @(posedge ring_clk);
    #0.2;
  endtask

  task automatic traffic(int count, int length);
    for (int i = 0; i < count; i++) begin
      int id = program_total;
      void'(build_random(program_base(id), length, 8, 10, i % 2, 7));
      launch(program_base(id), random_mask());
    end
  endtask

  task automatic run_resets();
    int status;
    bit [31:0] data;
    bit landed;

    // start from random inputs, sensor values and neighbour queues
    u_front_end.scramble();
    u_collectors.scramble();
    u_writeback.scramble();
    u_branch_unit.scramble();
    sensor_bench_pkg::droop_code = $urandom_range(40);
    sensor_bench_pkg::temp_code = $urandom;
    launch_base = {$urandom, $urandom};
    launch_mask = $urandom;
    force_valids = 1;
    cycles(3);
    force_valids = 0;
    $display("both resets together at their minimum lengths");
    reset_both(CORE_RESET_CYCLES);

    // reset the core alone in mid-traffic, with launches waiting
    traffic(12, 50);
    cycles(250);
    $display("core reset alone in mid-traffic");
    fork
      core_reset_at(0.3, CORE_RESET_CYCLES, 0);
      begin
        #(0.5 * period_ns);
        u_front_end.scramble();
        u_collectors.scramble();
        u_writeback.scramble();
        u_branch_unit.scramble();
      end
    join
    traffic(6, 40);
    cycles(300);

    // reset the ring alone in mid-traffic, then access it in its first cycle
    $display("ring reset alone in mid-traffic");
    ring_reset_at(0.4, 4, 0);
    wait_ring_active();
    check_register(8'h00);
    check_register(8'h02);

    // reset the ring in each cycle of an access crossing to the core
    for (int delay = 0; delay < 22; delay++) begin
      int tag;
      bit [7:0] bytes[7];
      bytes = '{8'h00, 8'h00, 8'h03, 8'h00, 8'h00, 8'h00, 8'h00};
      tag = u_ring.post(bytes);
      repeat (delay + 1) @(posedge ring_clk);
      ring_reset_at(0.6, 4, 0);
      wait_ring_active();
      check_register(8'h00);
    end

    // Reset the core for the least length at each point of a write's crossing,
    // one clk cycle later each time. No write may land after the reset, whether
    // its last byte came before the reset or during it.
    for (int step = 0; step < 40; step++) begin
      int tag;
      int status;
      bit [7:0] bytes[7];
      bit [7:0] reply[7];
      bit [31:0] value;
      bit found;
      real frame_start;
      real reset_start;
      value = 32'h100 + step;
      bytes = '{8'h00, 8'h01, 8'h03, value[7:0], value[15:8], 8'h00, 8'h00};
      tag = u_ring.post(bytes);
      while (!u_ring.sending)
        @(posedge clk);
      frame_start = u_ring.frame_start_ns;
      repeat (20 + step) @(posedge clk);
      #(0.3 * period_ns);
      reset_start = $realtime;
      rst_n = 0;
      #(CORE_RESET_CYCLES * period_ns);
      rst_n = 1;
      u_ring.wait_response(tag, reply, found);
      status = found ? reply[1][6:4] : -1;
      cycles(10);
      ring_operation(RING_ACCEPT, 0, 8'h03, value, 0);
      landed = model.sensor_cfg_reg == value;
      $display("write with a core reset %0.1f ns into it: status %0d, %s", reset_start - frame_start, status,
               landed ? "written" : "not written");
      if (landed)
        fail($sformatf("write answered status %0d landed after a core reset that began %0.1f ns into it",
                       status, reset_start - frame_start));
      else if (status != 0 && status != 1 && status != 3)
        fail($sformatf("write cut by a core reset answered status %0d", status));
    end

    // Reset the core briefly at each point of a read's crossing. A read
    // answered with status 0 must carry its own data, not that of the access before.
    for (int step = 0; step < 40; step++) begin
      int tag;
      bit [7:0] bytes[7];
      bit [7:0] reply[7];
      bit found;
      check_register(8'h02);
      bytes = '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
      tag = u_ring.post(bytes);
      while (!u_ring.sending)
        @(posedge clk);
      repeat (20 + step) @(posedge clk);
      #(0.3 * period_ns);
      rst_n = 0;
      #(CORE_RESET_CYCLES * period_ns);
      rst_n = 1;
      u_ring.wait_response(tag, reply, found);
      if (!found)
        fail("read cut by a core reset got no response");
      else if (reply[1][6:4] == 0 && {reply[6], reply[5], reply[4], reply[3]} != ID_VALUE)
        fail($sformatf("read of ID cut by a core reset answered status 0 with %p", reply));
      else if (reply[1][6:4] == 2)
        fail("read of ID cut by a core reset answered status 2");
      cycles(8);
    end

    // span a whole crossing with a core reset, which answers status 1 and writes nothing
    for (int delay = 2; delay < 6; delay++) begin
      int tag;
      bit [7:0] bytes[7];
      bit [7:0] reply[7];
      bit found;
      bytes = '{8'h00, 8'h01, 8'h03, 8'h3C, 8'h06, 8'h00, 8'h00};
      tag = u_ring.post(bytes);
      fork
        begin
          u_ring.wait_response(tag, reply, found);
          if (!found || reply[1][6:4] != 1)
            fail($sformatf("write during a long core reset answered %p, expected status 1", reply));
        end
        begin
          repeat (delay) @(posedge ring_clk);
          core_reset_at(0.3, 40, 0);
        end
      join
      cycles(40);
      check_register(8'h03);
    end

    // access the ring while the core is in reset
    rst_n = 0;
    cycles(10);
    expect_status(0, 8'h00, 1);
    expect_status(1, 8'h02, 1);
    @(negedge clk);
    rst_n = 1;
    cycles(4);
    check_register(8'h02);

    // sweep each reset's assertion over the clock phases with every valid held high
    for (int phase = 0; phase < 8; phase++) begin
      traffic(3, 30);
      cycles(60 + phase * 7);
      core_reset_at((phase + 0.5) / 8.0, CORE_RESET_CYCLES, 1);
    end
    cycles(20);
    check_register(8'h01);
    check_register(8'h05);
    for (int phase = 0; phase < 8; phase++) begin
      ring_reset_at((phase + 0.5) / 8.0, 4, 1, phase % 4 * 2);
      wait_ring_active();
      repeat (8) @(posedge ring_clk);
      check_register(8'h00);
    end
    traffic(8, 40);
    cycles(200);

    // reset both together once more, then access each side at once
    fork
      core_reset_at(0.7, CORE_RESET_CYCLES, 1);
      ring_reset_at(0.2, 4, 1);
    join
    traffic(4, 30);
    wait_ring_active();
    check_register(8'h06);
    final_checks();
  endtask

  task automatic run_ring();
    reset_both();

    // read every register after reset
    for (int address = 0; address < 7; address++)
      check_register(address);

    // read the sensor values
    set_droop(21);
    sensor_bench_pkg::temp_code = 10'h2A5;
    cycles(4);
    check_register(8'h04);
    set_alarm(1);
    cycles(4);
    check_register(8'h04);
    set_alarm(0);
    sensor_bench_pkg::temp_code = 10'h15A;
    set_droop(42);
    cycles(4);
    check_register(8'h04);

    // write every field, and the unused bits
    write_register(8'h02, 32'hFFFF_FFFF);
    check_register(8'h02);
    write_register(8'h02, 32'h0);
    check_register(8'h02);
    write_register(8'h02, THROTTLE_RESET);
    check_register(8'h02);
    write_register(8'h03, 32'hFFFF_FFFF);
    check_register(8'h03);
    if (sensor_bench_pkg::cfg_seen !== 12'hFFF)
      fail($sformatf("sensor cfg pins are %h after a write of fff", sensor_bench_pkg::cfg_seen));
    test_mode = 1;
    cycles(3);
    if (sensor_bench_pkg::cfg_seen !== 12'h000)
      fail($sformatf("sensor cfg pins are %h in test mode", sensor_bench_pkg::cfg_seen));
    test_mode = 0;
    cycles(3);
    write_register(8'h03, 32'h1234_5A5A);
    check_register(8'h03);
    if (sensor_bench_pkg::cfg_seen !== 12'hA5A)
      fail($sformatf("sensor cfg pins are %h after a write of a5a", sensor_bench_pkg::cfg_seen));

    // set every error bit, then clear them by writing ones
    inject_release_warp = 30;
    inject_release_reg = 1;
    cycles(3);
    inject_resolution_warp = 29;
    cycles(3);
    inject_credit_pipe = 2;
    cycles(3);
    inject_response_warp = 28;
    cycles(5);
    check_register(8'h01);
    write_register(8'h01, 32'h5);
    check_register(8'h01);
    write_register(8'h01, 32'hF);
    check_register(8'h01);

    // access addresses with no register
    expect_status(0, 8'h07, 2);
    expect_status(0, 8'h80, 2);
    expect_status(1, 8'hFF, 2);
    check_register(8'h03);

    // stop clk so that the core cannot answer, then check that the next access is served
    begin
      int tag;
      bit [7:0] bytes[7];
      bit [7:0] reply[7];
      bit found;
      bytes = '{8'h00, 8'h00, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00};
      @(negedge clk);
      clk_stopped = 1;
      tag = u_ring.post(bytes);
      u_ring.wait_response(tag, reply, found);
      if (!found || reply[1][6:4] != 3)
        fail($sformatf("access with clk stopped answered %p, expected status 3", reply));
      repeat (10) @(posedge ring_clk);
      clk_stopped = 0;
      cycles(10);
      check_register(8'h02);
      check_register(8'h00);
    end

    // pass frames for other nodes with the hop count less one
    for (int hop = 1; hop < 5; hop++) begin
      int tag;
      bit [7:0] bytes[7];
      bytes = '{hop, 8'h01, 8'h03, 8'h11, 8'h01, 8'h00, 8'h00};
      tag = u_ring.post(bytes);
    end
    for (int hop = 0; hop < 3; hop++) begin
      int tag;
      bit [7:0] bytes[7];
      bytes = '{hop, 8'h80 | (hop << 4), 8'h02, 8'hDE, 8'hAD, 8'hBE, 8'hEF};
      tag = u_ring.post(bytes);
    end
    repeat (30) @(posedge ring_clk);
    check_register(8'h03);

    // send frames back to back, with the command bits 3:1 set
    begin
      int tag[4];
      bit [7:0] bytes[7];
      bit [7:0] reply[7];
      bit found;
      bytes = '{8'h02, 8'h0B, 8'h01, 8'h01, 8'h02, 8'h03, 8'h04};
      tag[0] = u_ring.post(bytes);
      bytes = '{8'h00, 8'h0A, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
      tag[1] = u_ring.post(bytes, 1);
      bytes = '{8'h05, 8'hB1, 8'h06, 8'h55, 8'h66, 8'h77, 8'h88};
      tag[2] = u_ring.post(bytes, 1);
      bytes = '{8'h00, 8'h06, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00};
      tag[3] = u_ring.post(bytes, 1);
      u_ring.wait_response(tag[1], reply, found);
      if (!found || reply[1][6:4] != 0 || {reply[6], reply[5], reply[4], reply[3]} != ID_VALUE)
        fail($sformatf("read of ID in a train of frames answered %p", reply));
      u_ring.wait_response(tag[3], reply, found);
      if (!found || reply[1][6:4] != 0 || {reply[6], reply[5], reply[4], reply[3]} != model.throttle_reg)
        fail($sformatf("read of THROTTLE in a train of frames answered %p", reply));
    end

    // write the read-only registers, which answer status 0 and keep their values
    for (int address = 0; address < 7; address++)
      if (address != 1 && address != 2 && address != 3)
        write_register(address, 32'hFFFF_FFFF);
    for (int address = 0; address < 7; address++)
      check_register(address);

    // With clk stopped, three writes arrive: the first crosses, the second
    // waits, and the third is refused. All three answer status 3, and only the
    // first completes once clk runs.
    begin
      int tag[3];
      bit [7:0] bytes[7];
      bit [7:0] reply[7];
      bit found;
      @(negedge clk);
      clk_stopped = 1;
      bytes = '{8'h00, 8'h01, 8'h03, 8'h11, 8'h01, 8'h00, 8'h00};
      tag[0] = u_ring.post(bytes);
      bytes = '{8'h00, 8'h01, 8'h02, 8'h22, 8'h0A, 8'h01, 8'h00};
      tag[1] = u_ring.post(bytes, 1);
      bytes = '{8'h00, 8'h01, 8'h03, 8'h33, 8'h03, 8'h00, 8'h00};
      tag[2] = u_ring.post(bytes, 1);
      for (int i = 0; i < 3; i++) begin
        u_ring.wait_response(tag[i], reply, found);
        if (!found || reply[1][6:4] != 3)
          fail($sformatf("write %0d with clk stopped answered %p, expected status 3", i, reply));
      end
      repeat (10) @(posedge ring_clk);
      clk_stopped = 0;
      cycles(40);
      model.write_register(8'h03, 32'h111);
      check_register(8'h03);
      check_register(8'h02);
    end

    // read registers that move with traffic
    for (int i = 0; i < 8; i++) begin
      void'(build_straight(program_base(i), 60, i));
      launch(program_base(i), random_mask());
    end
    wait_launches();
    cycles(30);
    check_register(8'h05);
    check_register(8'h00);
    final_checks();
    if (u_ring.frames_checked < 40)
      fail($sformatf("only %0d ring frames checked", u_ring.frames_checked));
  endtask

  task automatic run_meet();
    int next = 0;
    frontend_latency_min = 2;
    frontend_latency_max = 12;
    branch_delay_min = 0;
    branch_delay_max = 2;
    reset_both();
    fork
      alarm_pulses(50, 120, 1, 4);
    join_none
    for (int i = 0; i < 10; i++) begin
      void'(build_loop(program_base(next), 3, 6, i));
      launch(program_base(next++));
    end
    for (int i = 0; i < 6; i++) begin
      build_barrier_heavy(program_base(next), 4, i);
      launch(program_base(next++));
    end
    build_two_barriers(program_base(next));
    launch(program_base(next++));

    // release held resolutions in a burst while launches wait
    wait_launches();
    cycles(40);
    branch_hold = 1;
    cycles(40);
    branch_hold = 0;
    for (int i = 0; i < 10; i++) begin
      void'(build_loop(program_base(next), 2, 4, i));
      launch(program_base(next++));
      build_barrier_heavy(program_base(next), 2, i);
      launch(program_base(next++));
    end

    // run launch and resolution passes under an alarm
    cycles(4);
    set_alarm(1);
    cycles(12);
    set_alarm(0);
    wait_launches();
    alarm_pulses_on = 0;
    set_alarm(0);
    wait_quiet();

    // run the loops again while no fetch request has met a flush
    for (int round = 0; round < 6 && model.count_flush_request == 0; round++) begin
      for (int i = 0; i < 10; i++) begin
        void'(build_loop(program_base(next), 2, 4, i));
        launch(program_base(next++));
        build_barrier_heavy(program_base(next), 2, i);
        launch(program_base(next++));
      end
      wait_launches();
      wait_quiet();
    end
    inject_resolution_warp = 3;
    cycles(3);
    inject_response_warp = 9;
    cycles(5);
    check_register(8'h01);
    write_register(8'h01, 32'hA);
    check_register(8'h01);
    final_checks();
    require("launch pass and resolution in one cycle", model.count_launch_and_resolve);
    require("barrier op waiting for its bank", model.count_bank_wait);
    require("exit that re-checks barriers", model.count_exit_recheck);
    require("passes during an alarm", model.count_pass_during_alarm);
    require("response for a flushed slot", model.count_stale_drop);
    require("request in the cycle of a flush", model.count_flush_request);
  endtask

  task automatic run_random();
    frontend_latency_min = $urandom_range(3);
    frontend_latency_max = frontend_latency_min + $urandom_range(12);
    collector_delay_max = 1 + $urandom_range(20);
    writeback_delay_max = 3 + $urandom_range(40);
    writeback_double_percent = $urandom_range(20);
    branch_delay_max = $urandom_range(10);
    reset_both();

    // slow the front end first, so that it holds close to 64 requests
    frontend_latency_min = 60;
    frontend_latency_max = 90;
    for (int i = 44; i < 76; i++) begin
      void'(build_straight(program_base(i), 12, i));
      launch(program_base(i));
    end
    wait_quiet();
    frontend_latency_min = $urandom_range(3);
    frontend_latency_max = frontend_latency_min + $urandom_range(12);

    fork
      alarm_pulses(100, 400, 1, 8);
    join_none
    for (int i = 0; i < 44; i++) begin
      void'(build_random(program_base(i), 30 + $urandom_range(40), 4 + $urandom_range(12), $urandom_range(25),
                         $urandom_range(1), 7));
      launch(program_base(i), random_mask());
      if (i % 8 == 7) begin
        set_droop($urandom_range(60));
        cycles($urandom_range(200));
      end
    end
    wait_launches();
    set_droop(10);
    alarm_pulses_on = 0;
    set_alarm(0);
    final_checks();
    if (u_front_end.peak < 56)
      fail($sformatf("front end held no more than %0d requests", u_front_end.peak));
  endtask

  // Start each run from its own process, which keeps the compiled code of one
  // run apart from the others.
  bit run_known = 0;

  initial begin
    #0.01;
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    #0.01;
    if (!run_known) begin
      fail($sformatf("no run named %s", test_name));
      finish_run();
    end
  end

  initial begin
    #0.01;
    if (test_name == "workload") begin
      run_known = 1;
      run_workload();
      finish_run();
    end
  end

  initial begin
    #0.01;
    if (test_name == "branch_loop") begin
      run_known = 1;
      run_branch_loop();
      finish_run();
    end
  end

  initial begin
    #0.01;
    if (test_name == "diverge") begin
      run_known = 1;
      run_diverge();
      finish_run();
    end
  end

  initial begin
    #0.01;
    if (test_name == "scoreboard") begin
      run_known = 1;
      run_scoreboard();
      finish_run();
    end
  end

  initial begin
    #0.01;
    if (test_name == "credits") begin
      run_known = 1;
      run_credits();
      finish_run();
    end
  end

  initial begin
    #0.01;
    if (test_name == "alarm") begin
      run_known = 1;
      run_alarm();
      finish_run();
    end
  end

  initial begin
    #0.01;
    if (test_name == "pick_order") begin
      run_known = 1;
      run_pick_order();
      finish_run();
    end
  end

  initial begin
    #0.01;
    if (test_name == "resets") begin
      run_known = 1;
      run_resets();
      finish_run();
    end
  end

  initial begin
    #0.01;
    if (test_name == "ring") begin
      run_known = 1;
      run_ring();
      finish_run();
    end
  end

  initial begin
    #0.01;
    if (test_name == "meet") begin
      run_known = 1;
      run_meet();
      finish_run();
    end
  end

  initial begin
    #0.01;
    if (test_name == "random") begin
      run_known = 1;
      run_random();
      finish_run();
    end
  end

endmodule
