// Front end: answers fetch requests from the programs

`timescale 1ns / 1ps

module wsched_front_end (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fetch_valid,
  input  logic [4:0]   fetch_warp,
  input  logic [47:0]  fetch_addr,
  output logic         dec_valid,
  output logic [4:0]   dec_warp,
  output logic [127:0] dec_op
);

  import wsched_tb_pkg::*;

  typedef struct {
    int warp;
    bit [127:0] op;
    longint due;
    bit scrambled;
  } request_t;

  request_t outstanding[$];
  longint cycle = 0;
  int peak = 0;
  int warp_peak = 0;
  int slow_answers = 0;
  int limit_failures = 0;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      outstanding.delete();
      dec_valid <= 0;
      dec_warp <= 0;
      dec_op <= 0;
    end else begin
      int chosen;
      bit [31:0] blocked;
      chosen = -1;
      blocked = 0;

      // take the new request
      if (fetch_valid === 1'b1) begin
        request_t request;
        request.warp = fetch_warp;
        request.scrambled = 0;
        request.op = fetch_op(fetch_warp, fetch_addr);
        request.due = cycle + random_between(frontend_latency_min, frontend_latency_max);
        if (frontend_slow_latency > 0 && follows_control(fetch_warp, fetch_addr)) begin
          request.due = cycle + frontend_slow_latency;
          slow_answers++;
        end
        outstanding.push_back(request);
        if (model.trace)
          $display("front end %0d: request warp %0d addr %h due %0d", cycle, request.warp, fetch_addr, request.due);
      end

      // Hold the request limits in every cycle. The requests that scramble()
      // leaves for the core reset to clear do not count against one warp.
      begin
        int per_warp[32];
        for (int w = 0; w < 32; w++)
          per_warp[w] = 0;
        foreach (outstanding[i])
          if (!outstanding[i].scrambled)
            per_warp[outstanding[i].warp]++;
        for (int w = 0; w < 32; w++) begin
          if (per_warp[w] > 2) begin
            limit_failures++;
            fail($sformatf("front end holds %0d requests of warp %0d, more than 2", per_warp[w], w));
          end
          if (per_warp[w] > warp_peak)
            warp_peak = per_warp[w];
        end
        if (outstanding.size() > 64) begin
          limit_failures++;
          fail($sformatf("front end holds %0d requests, more than 64", outstanding.size()));
        end
        if (outstanding.size() > peak)
          peak = outstanding.size();
      end

      // answer the oldest due request of a warp with nothing older waiting
      if (!frontend_pause) begin
        for (int i = 0; i < outstanding.size(); i++) begin
          if (!blocked[outstanding[i].warp] && outstanding[i].due <= cycle) begin
            chosen = i;
            break;
          end
          blocked[outstanding[i].warp] = 1;
        end
      end

      dec_valid <= 0;
      if (chosen >= 0) begin
        dec_valid <= 1;
        dec_warp <= outstanding[chosen].warp;
        dec_op <= outstanding[chosen].op;
        outstanding.delete(chosen);
      end else if (inject_response_warp >= 0) begin
        dec_valid <= 1;
        dec_warp <= inject_response_warp;
        dec_op <= filler(0);
        inject_response_warp = -1;
      end
    end
  end

  // Fill the queue with requests that the core reset must clear
  function automatic void scramble();
    for (int i = 0; i < 8; i++) begin
      request_t request;
      request.warp = $urandom_range(31);
      request.scrambled = 1;
      request.op = {$urandom, $urandom, $urandom, $urandom};
      request.due = $urandom_range(20);
      outstanding.push_back(request);
    end
  endfunction

endmodule
