// Writeback: releases the destination of each issued op

`timescale 1ns / 1ps

module wsched_writeback (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         iss_valid,
  input  logic [4:0]   iss_warp,
  input  logic [127:0] iss_op,
  output logic [1:0]   wb_valid,
  output logic [4:0]   wb_warp0,
  output logic [4:0]   wb_warp1,
  output logic [7:0]   wb_reg0,
  output logic [7:0]   wb_reg1
);

  import wsched_tb_pkg::*;

  typedef struct {
    int warp;
    int register;
    longint due;
  } release_t;

  release_t waiting_releases[$];
  longint cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      waiting_releases.delete();
      wb_valid <= 0;
      wb_warp0 <= 0;
      wb_warp1 <= 0;
      wb_reg0 <= 0;
      wb_reg1 <= 0;
    end else begin
      int ports;
      bit [1:0] valid;
      int warp[2];
      int register[2];
      ports = 0;
      valid = 0;
      warp[0] = 0;
      warp[1] = 0;
      register[0] = 0;
      register[1] = 0;

      // queue the release of the op issued last cycle
      if (iss_valid === 1'b1 && iss_op[6] === 1'b1) begin
        release_t item;
        item.warp = iss_warp;
        item.register = iss_op[14:7];
        item.due = cycle + random_between(writeback_delay_min, writeback_delay_max);
        waiting_releases.push_back(item);
      end

      // a directed release goes first
      if (inject_release_warp >= 0) begin
        valid[0] = 1;
        warp[0] = inject_release_warp;
        register[0] = inject_release_reg;
        ports = 1;
        inject_release_warp = -1;
      end

      // up to two due releases
      if (!writeback_hold) begin
        for (int i = 0; i < waiting_releases.size() && ports < 2; i++) begin
          if (waiting_releases[i].due <= cycle) begin
            valid[ports] = 1;
            warp[ports] = waiting_releases[i].warp;
            register[ports] = waiting_releases[i].register;
            ports++;
            waiting_releases.delete(i);
            i--;
          end
        end
      end

      // sometimes send one release on both ports
      if (ports == 1 && $urandom_range(99) < writeback_double_percent) begin
        valid[1] = 1;
        warp[1] = warp[0];
        register[1] = register[0];
      end

      wb_valid <= valid;
      wb_warp0 <= warp[0];
      wb_warp1 <= warp[1];
      wb_reg0 <= register[0];
      wb_reg1 <= register[1];
    end
  end

  function automatic void scramble();
    for (int i = 0; i < 8; i++) begin
      release_t item;
      item.warp = $urandom_range(31);
      item.register = $urandom_range(255);
      item.due = $urandom_range(20);
      waiting_releases.push_back(item);
    end
  endfunction

endmodule
