// Operand collectors: return a credit for each issued op

`timescale 1ns / 1ps

module wsched_collectors (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         iss_valid,
  input  logic [127:0] iss_op,
  output logic [5:0]   credit_return
);

  import wsched_tb_pkg::*;
  import wsched_model_pkg::op_pipe;

  typedef struct {
    int pipe;
    longint due;
  } credit_t;

  credit_t waiting_credits[$];
  longint cycle = 0;
  int issued_count[6];
  int returned_count[6];

  initial begin
    for (int p = 0; p < 6; p++) begin
      issued_count[p] = 0;
      returned_count[p] = 0;
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      waiting_credits.delete();
      credit_return <= 0;
    end else begin
      bit [5:0] pulse;
      pulse = 0;

      // queue a return for the op issued last cycle
      if (iss_valid === 1'b1) begin
        credit_t item;
        item.pipe = op_pipe(iss_op);
        item.due = cycle + random_between(collector_delay_min, collector_delay_max);
        waiting_credits.push_back(item);
        issued_count[item.pipe]++;
      end

      // one return a pipe a cycle
      if (!collector_hold) begin
        for (int i = 0; i < waiting_credits.size(); i++) begin
          if (waiting_credits[i].due <= cycle && !pulse[waiting_credits[i].pipe]) begin
            pulse[waiting_credits[i].pipe] = 1;
            waiting_credits.delete(i);
            i--;
          end
        end
      end
      if (inject_credit_pipe >= 0) begin
        pulse[inject_credit_pipe] = 1;
        inject_credit_pipe = -1;
      end
      for (int p = 0; p < 6; p++)
        returned_count[p] += pulse[p];
      credit_return <= pulse;
    end
  end

  function automatic int pending_count();
    return waiting_credits.size();
  endfunction

  function automatic void scramble();
    for (int i = 0; i < 8; i++) begin
      credit_t item;
      item.pipe = $urandom_range(5);
      item.due = $urandom_range(20);
      waiting_credits.push_back(item);
    end
  endfunction

endmodule
