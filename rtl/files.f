rtl/reset_sync.sv
rtl/sync_2ff.sv
rtl/clock_gate.sv
rtl/sram_rf64x64.sv
rtl/sram_sp256x64.sv
rtl/wsched_ring_cdc.sv
rtl/wsched_ring.sv
rtl/wsched_regs.sv
rtl/wsched_throttle.sv
rtl/wsched_sb_warp.sv
rtl/wsched_scoreboard.sv
rtl/wsched_intake.sv
rtl/wsched_select.sv
rtl/wsched_lane_merge.sv
rtl/sram_rf64x64_masked.sv
rtl/wsched_lanes.sv
rtl/wsched_branch.sv
rtl/wsched_barrier_bank.sv
rtl/wsched_barrier.sv
rtl/wsched_issue.sv
rtl/wsched.sv
