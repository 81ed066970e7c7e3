// Lane PCs and lowest PC search

module wsched_lanes (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        stage1_read,
  input  logic        stage1_resolve,
  input  logic [4:0]  stage1_warp,
  input  logic [31:0] stage1_runnable,
  input  logic [31:0] stage1_taken,
  input  logic [31:0] stage1_target,
  input  logic        stage2_search,
  input  logic        stage2_resolve,
  input  logic [31:0] branch_mask,
  input  logic [31:0] branch_next_pc,
  input  logic        stage3_search,
  input  logic        stage4_search,
  input  logic        stage5_valid,
  input  logic        stage5_launch,
  input  logic        stage5_advance,
  input  logic        stage6_pc_write,
  input  logic [4:0]  stage6_warp,
  output logic [31:0] lane_mask,
  output logic [31:0] lowest_pc,
  output logic [31:0] next_pc
);

  // Candidates are {found, pc, lanes at that pc}
  logic [31:0][31:0] read_pc;
  logic [31:0][31:0] stage2_pc;
  logic [31:0]       stage2_runnable;
  logic [31:0]       stage2_taken;
  logic [31:0]       stage2_target;
  logic [15:0]       level1_found;
  logic [15:0][31:0] level1_pc;
  logic [15:0][1:0]  level1_lanes;

  logic              stage3_clk;
  logic              stage4_clk;
  logic              stage5_clk;
  logic              stage6_clk;

  logic [15:0]       stage3_found;
  logic [15:0][31:0] stage3_pc;
  logic [15:0][1:0]  stage3_lanes;
  logic [7:0]        level2_found;
  logic [7:0][31:0]  level2_pc;
  logic [7:0][3:0]   level2_lanes;
  logic [3:0]        level3_found;
  logic [3:0][31:0]  level3_pc;
  logic [3:0][7:0]   level3_lanes;

  logic [3:0]        stage4_found;
  logic [3:0][31:0]  stage4_pc;
  logic [3:0][7:0]   stage4_lanes;
  logic [1:0]        level4_found;
  logic [1:0][31:0]  level4_pc;
  logic [1:0][15:0]  level4_lanes;
  logic [31:0]       level5_pc;
  logic [31:0]       level5_lanes;

  logic [31:0]       stage5_lowest;
  logic [31:0]       stage5_lanes;
  logic [31:0]       stage5_next_pc;
  logic [31:0]       stage5_write_mask;

  logic              stage3_resolve;
  logic              stage4_resolve;
  logic              stage5_resolve;
  logic [31:0]       stage3_branch_mask;
  logic [31:0]       stage4_branch_mask;
  logic [31:0]       stage5_branch_mask;
  logic [31:0]       stage3_taken;
  logic [31:0]       stage4_taken;
  logic [31:0]       stage5_taken;
  logic [31:0]       stage3_target;
  logic [31:0]       stage4_target;
  logic [31:0]       stage5_target;
  logic [31:0]       stage3_branch_next;
  logic [31:0]       stage4_branch_next;
  logic [31:0]       stage5_branch_next;

  logic [31:0]       write_lanes;
  logic              write_resolve;
  logic [31:0]       write_taken;
  logic [31:0]       write_target;
  logic [31:0]       write_branch_next;
  logic [31:0][31:0] write_pc;
  logic [31:0][31:0] write_mask;

  // Read two lanes from each PC macro
  for (genvar i = 0; i < 16; i++) begin : g_pc_bank
    sram_rf64x64_masked u_pc_ram (
      .clk           (clk),
      .read_enable   (stage1_read),
      .read_address  ({1'b0, stage1_warp}),
      .read_data     ({read_pc[2*i+1], read_pc[2*i]}),
      .write_enable  (stage6_pc_write),
      .write_address ({1'b0, stage6_warp}),
      .write_data    ({write_pc[2*i+1], write_pc[2*i]}),
      .write_mask    ({write_mask[2*i+1], write_mask[2*i]})
    );
  end

  always_ff @(posedge clk) begin
    stage2_runnable <= stage1_runnable;
    if (stage1_resolve) begin
      stage2_taken  <= stage1_taken;
      stage2_target <= stage1_target;
    end
  end

  // Substitute the resolved branch lanes
  always_comb begin
    for (int l = 0; l < 32; l++) begin
      if (stage2_resolve && branch_mask[l]) begin
        stage2_pc[l] = stage2_taken[l] ? stage2_target : branch_next_pc;
      end else begin
        stage2_pc[l] = read_pc[l];
      end
    end
  end

  // Search level 1
  for (genvar c = 0; c < 16; c++) begin : g_level1
    wsched_lane_merge #(.LANES(1)) u_merge (
      .low_found  (stage2_runnable[2*c]),
      .low_pc     (stage2_pc[2*c]),
      .low_lanes  (1'b1),
      .high_found (stage2_runnable[2*c+1]),
      .high_pc    (stage2_pc[2*c+1]),
      .high_lanes (1'b1),
      .found      (level1_found[c]),
      .pc         (level1_pc[c]),
      .lanes      (level1_lanes[c])
    );
  end

  // Gate the stage registers
  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_search || reset),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage3_search || reset),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (stage4_search || reset),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  clock_gate u_stage6_gate (
    .clk         (clk),
    .enable      (stage5_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (stage6_clk)
  );

  // Search levels 2 and 3
  always_ff @(posedge stage3_clk) begin
    stage3_found       <= level1_found;
    stage3_pc          <= level1_pc;
    stage3_lanes       <= level1_lanes;
    stage3_resolve     <= stage2_resolve;
    stage3_branch_mask <= branch_mask;
    stage3_taken       <= stage2_taken;
    stage3_target      <= stage2_target;
    stage3_branch_next <= branch_next_pc;
  end

  for (genvar c = 0; c < 8; c++) begin : g_level2
    wsched_lane_merge #(.LANES(2)) u_merge (
      .low_found  (stage3_found[2*c]),
      .low_pc     (stage3_pc[2*c]),
      .low_lanes  (stage3_lanes[2*c]),
      .high_found (stage3_found[2*c+1]),
      .high_pc    (stage3_pc[2*c+1]),
      .high_lanes (stage3_lanes[2*c+1]),
      .found      (level2_found[c]),
      .pc         (level2_pc[c]),
      .lanes      (level2_lanes[c])
    );
  end

  for (genvar c = 0; c < 4; c++) begin : g_level3
    wsched_lane_merge #(.LANES(4)) u_merge (
      .low_found  (level2_found[2*c]),
      .low_pc     (level2_pc[2*c]),
      .low_lanes  (level2_lanes[2*c]),
      .high_found (level2_found[2*c+1]),
      .high_pc    (level2_pc[2*c+1]),
      .high_lanes (level2_lanes[2*c+1]),
      .found      (level3_found[c]),
      .pc         (level3_pc[c]),
      .lanes      (level3_lanes[c])
    );
  end

  // Search levels 4 and 5
  always_ff @(posedge stage4_clk) begin
    stage4_found       <= level3_found;
    stage4_pc          <= level3_pc;
    stage4_lanes       <= level3_lanes;
    stage4_resolve     <= stage3_resolve;
    stage4_branch_mask <= stage3_branch_mask;
    stage4_taken       <= stage3_taken;
    stage4_target      <= stage3_target;
    stage4_branch_next <= stage3_branch_next;
  end

  for (genvar c = 0; c < 2; c++) begin : g_level4
    wsched_lane_merge #(.LANES(8)) u_merge (
      .low_found  (stage4_found[2*c]),
      .low_pc     (stage4_pc[2*c]),
      .low_lanes  (stage4_lanes[2*c]),
      .high_found (stage4_found[2*c+1]),
      .high_pc    (stage4_pc[2*c+1]),
      .high_lanes (stage4_lanes[2*c+1]),
      .found      (level4_found[c]),
      .pc         (level4_pc[c]),
      .lanes      (level4_lanes[c])
    );
  end

  wsched_lane_merge #(.LANES(16)) u_level5 (
    .low_found  (level4_found[0]),
    .low_pc     (level4_pc[0]),
    .low_lanes  (level4_lanes[0]),
    .high_found (level4_found[1]),
    .high_pc    (level4_pc[1]),
    .high_lanes (level4_lanes[1]),
    .found      (),
    .pc         (level5_pc),
    .lanes      (level5_lanes)
  );

  // Split the lanes at the lowest PC
  always_ff @(posedge stage5_clk) begin
    stage5_lowest      <= level5_pc;
    stage5_lanes       <= level5_lanes;
    stage5_resolve     <= stage4_resolve;
    stage5_branch_mask <= stage4_branch_mask;
    stage5_taken       <= stage4_taken;
    stage5_target      <= stage4_target;
    stage5_branch_next <= stage4_branch_next;
  end

  assign stage5_next_pc = stage5_lowest + 32'd1;

  // Pick the lanes that the commit writes
  always_comb begin
    if (stage5_launch) begin
      stage5_write_mask = '1;
    end else if (stage5_resolve) begin
      stage5_write_mask = stage5_branch_mask;
    end else if (stage5_advance) begin
      stage5_write_mask = stage5_lanes;
    end else begin
      stage5_write_mask = '0;
    end
  end

  always_ff @(posedge stage6_clk) begin
    write_lanes       <= stage5_write_mask;
    write_resolve     <= stage5_resolve && !stage5_launch;
    write_taken       <= stage5_taken;
    write_target      <= stage5_target;
    write_branch_next <= stage5_launch ? 32'd0 : (stage5_resolve ? stage5_branch_next : stage5_next_pc);
    lane_mask         <= stage5_lanes;
    lowest_pc         <= stage5_lowest;
    next_pc           <= stage5_next_pc;
  end

  // Drive the write data under the lane mask
  always_comb begin
    for (int l = 0; l < 32; l++) begin
      write_pc[l]   = (write_resolve && write_taken[l]) ? write_target : write_branch_next;
      write_mask[l] = {32{write_lanes[l]}};
    end
  end

endmodule
