// Pending branches and resolution

module wsched_branch (
  input  logic        clk,
  input  logic        reset,
  input  logic        resolve_valid,
  input  logic [4:0]  resolve_warp,
  input  logic [31:0] live,
  input  logic [31:0] inflight,
  input  logic        stage1_resolve,
  input  logic [4:0]  stage1_warp,
  input  logic        commit_branch,
  input  logic        commit_resolve,
  input  logic [4:0]  commit_warp,
  input  logic [31:0] commit_mask,
  input  logic [31:0] commit_next_pc,
  output logic        resolve_request,
  output logic        resolve_error,
  output logic [31:0] pending,
  output logic [31:0] branch_mask,
  output logic [31:0] branch_next_pc
);

  logic [63:0] context_data;

  // Start a pass only for a branch that waits
  assign resolve_request = resolve_valid && pending[resolve_warp] && live[resolve_warp] && !inflight[resolve_warp];
  assign resolve_error   = resolve_valid && !resolve_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 32'd0;
    end else begin
      for (int w = 0; w < 32; w++) begin
        if (commit_branch && (commit_warp == 5'(w))) begin
          pending[w] <= 1'b1;
        end else if (commit_resolve && (commit_warp == 5'(w))) begin
          pending[w] <= 1'b0;
        end
      end
    end
  end

  // Store the branch PC plus one and its lanes
  sram_rf64x64 u_ctxb_ram (
    .clk           (clk),
    .read_enable   (stage1_resolve),
    .read_address  ({1'b0, stage1_warp}),
    .read_data     (context_data),
    .write_enable  (commit_branch),
    .write_address ({1'b0, commit_warp}),
    .write_data    ({commit_mask, commit_next_pc})
  );

  assign branch_next_pc = context_data[31:0];
  assign branch_mask    = context_data[63:32];

endmodule
