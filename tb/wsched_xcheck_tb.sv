// Unknown outputs after reset

`timescale 1ns / 1ps

module wsched_xcheck_tb;

  localparam real CLK_PERIOD = 1.176;
  localparam real RING_PERIOD = 5.0;
  localparam int RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam int WINDOW = 300;
  localparam int IDLE_CYCLES = 300;
  localparam int OUTPUTS = 13;
  localparam longint CYCLE_LIMIT = 20000;

  // Ports, every input known and both resets low from time 0
  logic clk = 0;
  logic rst_n = 0;
  logic ring_clk = 0;
  logic ring_rst_n = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  logic dec_valid = 0;
  logic [4:0] dec_warp = '0;
  logic [127:0] dec_op = '0;
  logic dec_ready;
  logic launch_valid = 0;
  logic [47:0] launch_base = '0;
  logic [31:0] launch_mask = '0;
  logic launch_ready;
  logic fetch_valid;
  logic [4:0] fetch_warp;
  logic [47:0] fetch_addr;
  logic iss_valid;
  logic [127:0] iss_op;
  logic [31:0] iss_mask;
  logic [31:0] iss_pc;
  logic [4:0] iss_warp;
  logic [5:0] credit_return = '0;
  logic [1:0] wb_valid = '0;
  logic [4:0] wb_warp0 = '0;
  logic [4:0] wb_warp1 = '0;
  logic [7:0] wb_reg0 = '0;
  logic [7:0] wb_reg1 = '0;
  logic br_valid = 0;
  logic [4:0] br_warp = '0;
  logic [31:0] br_taken = '0;
  logic [31:0] br_target = '0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 0;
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

  // Run ring_clk offset from clk
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #1.1;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  longint cycle = 0;
  longint ring_cycle = 0;

  always @(posedge clk) cycle++;
  always @(posedge ring_clk) ring_cycle++;

  // Results
  int passed = 0;
  int failed = 0;

  function automatic void pass(string text);
    passed++;
    $display("PASS  %s", text);
  endfunction

  function automatic void fail(string text);
    failed++;
    $display("FAIL  %s", text);
  endfunction

  function automatic void expect_true(bit condition, string text);
    if (condition)
      pass(text);
    else
      fail(text);
  endfunction

  // Output monitors, sampled mid-cycle
  string output_names[OUTPUTS] = '{"dec_ready", "launch_ready", "fetch_valid", "iss_valid", "scan_out",
                                   "fetch_warp", "fetch_addr", "iss_op", "iss_mask", "iss_pc", "iss_warp",
                                   "ring_out_frame", "ring_out_data"};
  string phase = "start";
  bit core_checking = 0;
  bit ring_checking = 0;
  bit unknown_seen[OUTPUTS];
  int core_checked = 0;
  int ring_checked = 0;

  function automatic void watch(int index, bit unknown, string value, string clock_name, longint count);
    if (unknown && !unknown_seen[index]) begin
      unknown_seen[index] = 1;
      $display("      %s: %s is %s in %s cycle %0d (%t)", phase, output_names[index], value, clock_name,
               count, $realtime);
    end
  endfunction

  always @(negedge clk) begin
    if (core_checking) begin
      core_checked++;
      watch(0, $isunknown(dec_ready), $sformatf("%b", dec_ready), "clk", cycle);
      watch(1, $isunknown(launch_ready), $sformatf("%b", launch_ready), "clk", cycle);
      watch(2, $isunknown(fetch_valid), $sformatf("%b", fetch_valid), "clk", cycle);
      watch(3, $isunknown(iss_valid), $sformatf("%b", iss_valid), "clk", cycle);
      watch(4, $isunknown(scan_out), $sformatf("%b", scan_out), "clk", cycle);
      watch(5, $isunknown(fetch_warp), $sformatf("%b", fetch_warp), "clk", cycle);
      watch(6, $isunknown(fetch_addr), $sformatf("%h", fetch_addr), "clk", cycle);
      watch(7, $isunknown(iss_op), $sformatf("%h", iss_op), "clk", cycle);
      watch(8, $isunknown(iss_mask), $sformatf("%h", iss_mask), "clk", cycle);
      watch(9, $isunknown(iss_pc), $sformatf("%h", iss_pc), "clk", cycle);
      watch(10, $isunknown(iss_warp), $sformatf("%b", iss_warp), "clk", cycle);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_checked++;
      watch(11, $isunknown(ring_out_frame), $sformatf("%b", ring_out_frame), "ring_clk", ring_cycle);
      watch(12, $isunknown(ring_out_data), $sformatf("%h", ring_out_data), "ring_clk", ring_cycle);
    end
  end

  function automatic void start_phase(string name);
    phase = name;
    unknown_seen = '{default: 0};
    core_checked = 0;
    ring_checked = 0;
    $display("-- %s (%t)", name, $realtime);
  endfunction

  // Count one check for each output of the phase
  function automatic void end_phase();
    string unknown = "";
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_seen[index]) begin
        failed++;
        unknown = {unknown, " ", output_names[index]};
      end else begin
        passed++;
      end
    end
    if (unknown == "")
      $display("PASS  %s: all %0d outputs known in %0d clk and %0d ring_clk cycles", phase, OUTPUTS,
               core_checked, ring_checked);
    else
      $display("FAIL  %s: unknown in %0d clk and %0d ring_clk cycles:%s", phase, core_checked, ring_checked,
               unknown);
  endfunction

  // Resets, held for their minimum length from one falling clock edge to another
  task automatic release_core_reset();
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1;
    $display("   rst_n released after %0d clk cycles (%t)", RESET_CYCLES, $realtime);
  endtask

  task automatic release_ring_reset();
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1;
    $display("   ring_rst_n released after %0d ring_clk cycles (%t)", RING_RESET_CYCLES, $realtime);
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 0;
    release_core_reset();
  endtask

  task automatic ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 0;
    release_ring_reset();
  endtask

  // Check the outputs once the synchronizer has let the core go
  task automatic expect_core_reset_values();
    repeat (3) @(posedge clk);
    @(negedge clk);
    expect_true(dec_ready === 1'b1 && launch_ready === 1'b1 && fetch_valid === 1'b0 && iss_valid === 1'b0,
                $sformatf("%s: dec_ready %b launch_ready %b fetch_valid %b iss_valid %b at the third edge",
                          phase, dec_ready, launch_ready, fetch_valid, iss_valid));
    expect_true(fetch_warp === '0 && fetch_addr === '0 && iss_op === '0 && iss_mask === '0 && iss_pc === '0 &&
                iss_warp === '0,
                $sformatf("%s: fetch_ and iss_ data are 0 after reset (warp %h addr %h, warp %h pc %h mask %h op %h)",
                          phase, fetch_warp, fetch_addr, iss_warp, iss_pc, iss_mask, iss_op));
  endtask

  // Program of every launch: a write of r5, a read of r5, a plain op, then exits
  function automatic logic [127:0] program_op(logic [31:0] pc);
    logic [127:0] op = '0;
    case (pc)
      0: op[14:0] = {8'd5, 1'b1, 3'd0, 3'd0};
      1: begin
        op[5:3] = 3'd1;
        op[15] = 1'b1;
        op[23:16] = 8'd5;
      end
      2: op[5:3] = 3'd2;
      default: op[2:0] = 3'd4;
    endcase
    op[127:96] = pc;
    return op;
  endfunction

  // Neighbours of the core, reset with rst_n
  typedef struct {
    logic [4:0] warp;
    logic [31:0] pc;
    longint due;
  } request_t;

  typedef struct {
    logic [4:0] warp;
    logic [7:0] destination;
  } release_t;

  request_t requests[$];
  logic [5:0] credits_due[longint];
  release_t releases_due[longint];
  bit launch_wanted = 0;
  bit launch_taking = 0;
  logic [47:0] base_value = '0;
  logic [31:0] mask_value = '0;
  int launches = 0;
  int fetches = 0;
  int issued = 0;
  logic [31:0] issued_pcs[$];
  logic [31:0] issued_masks[$];

  always @(negedge clk) begin
    if (!rst_n) begin
      launch_taking = 0;
      requests.delete();
      credits_due.delete();
      releases_due.delete();
      launch_wanted = 0;
      launch_valid = 0;
      dec_valid = 0;
      credit_return = '0;
      wb_valid = '0;
    end else begin
      // Drop launch_valid after the edge that took the launch
      if (launch_taking) begin
        launch_taking = 0;
        launch_wanted = 0;
        launches++;
        $display("   launch of base %h mask %h taken at clk edge %0d", base_value, mask_value, cycle);
      end
      launch_valid = launch_wanted;
      launch_base = base_value;
      launch_mask = mask_value;
      launch_taking = launch_valid && launch_ready === 1'b1;

      // Answer each fetch three cycles later, in order
      if (fetch_valid === 1'b1) begin
        request_t request;
        fetches++;
        request.warp = fetch_warp;
        request.pc = 32'((fetch_addr - base_value) >> 4);
        request.due = cycle + 3;
        requests.push_back(request);
      end
      dec_valid = 0;
      if (requests.size() > 0 && requests[0].due <= cycle) begin
        dec_valid = 1;
        dec_warp = requests[0].warp;
        dec_op = program_op(requests[0].pc);
        void'(requests.pop_front());
      end

      // Return the credit two cycles and the register three cycles after issue
      if (iss_valid === 1'b1) begin
        issued++;
        issued_pcs.push_back(iss_pc);
        issued_masks.push_back(iss_mask);
        credits_due[cycle + 2] = credits_due.exists(cycle + 2) ? credits_due[cycle + 2] : '0;
        credits_due[cycle + 2][iss_op[5:3]] = 1'b1;
        if (iss_op[6])
          releases_due[cycle + 3] = '{warp: iss_warp, destination: iss_op[14:7]};
      end
      credit_return = credits_due.exists(cycle) ? credits_due[cycle] : '0;
      wb_valid = {1'b0, releases_due.exists(cycle)};
      if (releases_due.exists(cycle)) begin
        wb_warp0 = releases_due[cycle].warp;
        wb_reg0 = releases_due[cycle].destination;
      end
    end
  end

  // Register ring neighbour
  logic [7:0] ring_send[$];
  logic [7:0] ring_bytes[$];
  logic [7:0] ring_frame[$];
  int ring_frames = 0;

  always @(negedge ring_clk) begin
    if (ring_send.size() > 0) begin
      ring_in_frame = 1;
      ring_in_data = ring_send.pop_front();
    end else begin
      ring_in_frame = 0;
      ring_in_data = '0;
    end

    if (ring_rst_n !== 1'b1) begin
      ring_bytes.delete();
    end else if (ring_out_frame === 1'b1) begin
      ring_bytes.push_back(ring_out_data);
    end else if (ring_bytes.size() > 0) begin
      ring_frame = ring_bytes;
      ring_frames++;
      ring_bytes.delete();
    end
  end

  // Read the ID register at hop 0
  function automatic void send_id_read();
    ring_send = '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
  endfunction

  task automatic expect_id_answer(int frames_before);
    int waited = 0;
    while (ring_frames == frames_before && waited < 60) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_frames == frames_before) begin
      fail($sformatf("%s: no ring answer to the ID read", phase));
    end else begin
      string seen = "";
      foreach (ring_frame[index])
        seen = {seen, $sformatf(" %h", ring_frame[index])};
      expect_true(ring_frame.size() == 7 && ring_frame[1] === 8'h80 && ring_frame[3] === 8'h01 &&
                  ring_frame[4] === 8'h48 && ring_frame[5] === 8'h53 && ring_frame[6] === 8'h57,
                  $sformatf("%s: ID read answered with status 0 and 57534801 (frame%s)", phase, seen));
    end
  endtask

  // Launch one warp and wait for the accept
  task automatic launch(logic [47:0] base, logic [31:0] mask);
    int launches_before = launches;
    int waited = 0;
    base_value = base;
    mask_value = mask;
    launch_wanted = 1;
    while (launches == launches_before && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    expect_true(launches == launches_before + 1, $sformatf("%s: launch accepted", phase));
  endtask

  task automatic wait_issued(int count, int limit);
    int waited = 0;
    while (issued < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // Stop a run that hangs
  always @(posedge clk) begin
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: still running in clk cycle %0d", cycle));
      finish();
    end
  end

  function automatic void finish();
    if (failed > 0)
      $error("unknown or wrong outputs");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endfunction

  initial begin
    int frames_before;
    string pcs;

    // See that the DUT starts unknown
    $timeformat(-9, 3, " ns", 0);
    #0.1;
    $display("-- start (%t)", $realtime);
`ifdef NETLIST
    expect_true($isunknown(dut.\u_intake.u_ib_ram_lo.u_macro .memory[0]) &&
                $isunknown(dut.\u_intake.u_ib_ram_lo.u_macro .memory[63]),
                "start: instruction buffer words are unknown");
`else
    expect_true($isunknown(dut.u_intake.u_ib_ram_lo.u_macro.memory[0]) &&
                $isunknown(dut.u_intake.u_ib_ram_lo.u_macro.memory[63]),
                "start: instruction buffer words are unknown");
`endif
    expect_true($isunknown(iss_op) && $isunknown(fetch_addr), "start: iss_op and fetch_addr are unknown");

    // Power-on reset of both domains
    start_phase("power-on reset");
    fork
      begin
        release_core_reset();
        core_checking = 1;
        expect_core_reset_values();
        repeat (WINDOW) @(negedge clk);
      end
      begin
        release_ring_reset();
        ring_checking = 1;
        @(negedge ring_clk);
        expect_true(ring_out_frame === 1'b0 && ring_out_data === 8'h00,
                    $sformatf("%s: ring_out_frame %b ring_out_data %h after ring reset", phase, ring_out_frame,
                              ring_out_data));
        repeat (WINDOW) @(negedge ring_clk);
      end
    join
    end_phase();

    // One launch, its fetches answered, and a ring read
    start_phase("launch and responses");
    launch(48'h0000_0001_0000, 32'h0000_00ff);
    frames_before = ring_frames;
    send_id_read();
    wait_issued(3, 400);
    expect_id_answer(frames_before);
    repeat (100) @(negedge clk);
    pcs = "";
    foreach (issued_pcs[index])
      pcs = {pcs, $sformatf(" %0d/%h", issued_pcs[index], issued_masks[index])};
    expect_true(issued == 3 && issued_pcs[0] === 0 && issued_pcs[1] === 1 && issued_pcs[2] === 2 &&
                issued_masks[0] === 32'h0000_00ff && issued_masks[1] === 32'h0000_00ff &&
                issued_masks[2] === 32'h0000_00ff,
                $sformatf("%s: %0d fetches, ops issued at pc/mask%s", phase, fetches, pcs));
    end_phase();

    // Nothing driven
    start_phase("idle");
    repeat (IDLE_CYCLES) @(negedge clk);
    end_phase();

    // Core reset while ops are in flight
    start_phase("core reset during traffic");
    issued = 0;
    launch(48'h0000_0002_0000, 32'hffff_ffff);
    wait_issued(1, 200);
    expect_true(issued >= 1, $sformatf("%s: an op issued before the reset", phase));
    repeat (2) @(negedge clk);
    core_reset();
    expect_core_reset_values();
    repeat (WINDOW) @(negedge clk);
    end_phase();

    // Ring reset in the middle of a frame, then a fresh read
    start_phase("ring reset during a frame");
    send_id_read();
    repeat (3) @(negedge ring_clk);
    ring_reset();
    @(negedge ring_clk);
    expect_true(ring_out_frame === 1'b0 && ring_out_data === 8'h00,
                $sformatf("%s: ring_out_frame %b ring_out_data %h after ring reset", phase, ring_out_frame,
                          ring_out_data));
    repeat (8) @(negedge ring_clk);
    frames_before = ring_frames;
    send_id_read();
    expect_id_answer(frames_before);
    repeat (WINDOW - 40) @(negedge ring_clk);
    end_phase();

    finish();
  end

endmodule
