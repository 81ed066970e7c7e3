// Branch unit: resolves issued branches, one a cycle

`timescale 1ns / 1ps

module wsched_branch_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         iss_valid,
  input  logic [4:0]   iss_warp,
  input  logic [31:0]  iss_mask,
  input  logic [127:0] iss_op,
  output logic         br_valid,
  output logic [4:0]   br_warp,
  output logic [31:0]  br_taken,
  output logic [31:0]  br_target
);

  import wsched_tb_pkg::*;

  typedef struct {
    int warp;
    bit [31:0] taken;
    bit [31:0] target;
    longint due;
  } resolution_t;

  resolution_t waiting_resolutions[$];
  int loop_count[32];
  int loop_launch[32];
  longint cycle = 0;

  initial begin
    for (int w = 0; w < 32; w++) begin
      loop_count[w] = 0;
      loop_launch[w] = -1;
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      waiting_resolutions.delete();
      br_valid <= 0;
      br_warp <= 0;
      br_taken <= 0;
      br_target <= 0;
    end else begin
      int chosen;
      chosen = -1;

      // resolve a branch issued last cycle
      if (iss_valid === 1'b1 && iss_op[2:0] === 3'd1) begin
        resolution_t item;
        int warp;
        warp = iss_warp;
        item.warp = warp;
        item.target = iss_op[63:48];
        case (int'(iss_op[47:46]))
          BRANCH_LOOP: begin
            if (loop_launch[warp] != model.launch_count[warp]) begin
              loop_launch[warp] = model.launch_count[warp];
              loop_count[warp] = 0;
            end
            if (loop_count[warp] < int'(iss_op[95:64])) begin
              item.taken = iss_mask;
              loop_count[warp]++;
            end else begin
              item.taken = 0;
              loop_count[warp] = 0;
            end
          end
          BRANCH_RANDOM: begin
            item.taken = $urandom;
            // bits outside the branch's lanes must be ignored
            if ($urandom_range(3) == 0)
              item.taken = item.taken | ~iss_mask;
            else
              item.taken = item.taken & iss_mask;
          end
          BRANCH_FAR: begin
            item.taken = iss_mask & {iss_op[63:48], iss_op[63:48]};
            item.target = iss_op[95:64];
          end
          default: item.taken = iss_op[95:64];
        endcase
        item.due = cycle + random_between(branch_delay_min, branch_delay_max);
        waiting_resolutions.push_back(item);
      end

      // one resolution a cycle
      if (!branch_hold) begin
        for (int i = 0; i < waiting_resolutions.size(); i++) begin
          if (waiting_resolutions[i].due <= cycle && !branch_hold_warps[waiting_resolutions[i].warp]) begin
            chosen = i;
            break;
          end
        end
      end

      br_valid <= 0;
      if (chosen >= 0) begin
        br_valid <= 1;
        br_warp <= waiting_resolutions[chosen].warp;
        br_taken <= waiting_resolutions[chosen].taken;
        br_target <= waiting_resolutions[chosen].target;
        waiting_resolutions.delete(chosen);
      end else if (inject_resolution_warp >= 0) begin
        br_valid <= 1;
        br_warp <= inject_resolution_warp;
        br_taken <= $urandom;
        br_target <= 5;
        inject_resolution_warp = -1;
      end
    end
  end

  function automatic void scramble();
    for (int i = 0; i < 8; i++) begin
      resolution_t item;
      item.warp = $urandom_range(31);
      item.taken = $urandom;
      item.target = $urandom;
      item.due = $urandom_range(20);
      waiting_resolutions.push_back(item);
    end
  endfunction

endmodule
