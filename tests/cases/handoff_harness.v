// Shader-core harness for the hand-off views

// The slice stands as a black box, and every port goes straight to a harness port of the same
// name, so that the block's own constraints read onto the harness unchanged.
module shader_core_harness (
  clk, rst_n, ring_clk, ring_rst_n, scan_en, test_mode, scan_in, scan_out,
  dec_valid, dec_warp, dec_op, dec_ready, launch_valid, launch_base, launch_mask, launch_ready,
  fetch_valid, fetch_warp, fetch_addr, iss_valid, iss_op, iss_mask, iss_pc, iss_warp,
  credit_return, wb_valid, wb_warp0, wb_warp1, wb_reg0, wb_reg1,
  br_valid, br_warp, br_taken, br_target, ring_in_data, ring_in_frame, ring_out_data, ring_out_frame
);
  input          clk;
  input          rst_n;
  input          ring_clk;
  input          ring_rst_n;
  input          scan_en;
  input          test_mode;
  input  [8:0]   scan_in;
  output [8:0]   scan_out;
  input          dec_valid;
  input  [4:0]   dec_warp;
  input  [127:0] dec_op;
  output         dec_ready;
  input          launch_valid;
  input  [47:0]  launch_base;
  input  [31:0]  launch_mask;
  output         launch_ready;
  output         fetch_valid;
  output [4:0]   fetch_warp;
  output [47:0]  fetch_addr;
  output         iss_valid;
  output [127:0] iss_op;
  output [31:0]  iss_mask;
  output [31:0]  iss_pc;
  output [4:0]   iss_warp;
  input  [5:0]   credit_return;
  input  [1:0]   wb_valid;
  input  [4:0]   wb_warp0;
  input  [4:0]   wb_warp1;
  input  [7:0]   wb_reg0;
  input  [7:0]   wb_reg1;
  input          br_valid;
  input  [4:0]   br_warp;
  input  [31:0]  br_taken;
  input  [31:0]  br_target;
  input  [7:0]   ring_in_data;
  input          ring_in_frame;
  output [7:0]   ring_out_data;
  output         ring_out_frame;

  wsched u_wsched (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out),
    .dec_valid(dec_valid), .dec_warp(dec_warp), .dec_op(dec_op), .dec_ready(dec_ready),
    .launch_valid(launch_valid), .launch_base(launch_base), .launch_mask(launch_mask),
    .launch_ready(launch_ready),
    .fetch_valid(fetch_valid), .fetch_warp(fetch_warp), .fetch_addr(fetch_addr),
    .iss_valid(iss_valid), .iss_op(iss_op), .iss_mask(iss_mask), .iss_pc(iss_pc), .iss_warp(iss_warp),
    .credit_return(credit_return),
    .wb_valid(wb_valid), .wb_warp0(wb_warp0), .wb_warp1(wb_warp1), .wb_reg0(wb_reg0), .wb_reg1(wb_reg1),
    .br_valid(br_valid), .br_warp(br_warp), .br_taken(br_taken), .br_target(br_target),
    .ring_in_data(ring_in_data), .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data), .ring_out_frame(ring_out_frame)
  );
endmodule
