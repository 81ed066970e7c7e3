// Register ring neighbour: sends frames and checks what comes back

`timescale 1ns / 1ps

module wsched_ring_agent (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_frame,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_frame
);

  import wsched_tb_pkg::*;

  localparam int NODE_DELAY = 16;

  typedef struct {
    bit [7:0] bytes[7];
    longint start;
    bit executed;
    int tag;
  } frame_t;

  frame_t expected[$];
  bit [7:0] responses[int][7];
  longint cycle = 0;
  int next_tag = 0;
  int frames_checked = 0;
  int frames_lost = 0;

  // model the ring reset synchronizer, asynchronous assertion and two-flop release
  logic sync_first;
  logic node_active;
  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      sync_first <= 0;
      node_active <= 0;
    end else begin
      sync_first <= 1;
      node_active <= sync_first;
    end
  end

  always @(negedge ring_clk)
    cycle++;

  initial begin
    ring_in_data = 0;
    ring_in_frame = 0;
  end

  // Queue one frame for sending; returns its tag
  bit [6:0][7:0] send_queue[$];
  int send_tags[$];
  bit send_chained[$];

  // A chained frame follows the one before it with no idle cycle
  function automatic int post(bit [7:0] bytes[7], bit chained = 0);
    int tag = next_tag++;
    bit [6:0][7:0] packed_bytes;
    for (int i = 0; i < 7; i++)
      packed_bytes[i] = bytes[i];
    send_queue.push_back(packed_bytes);
    send_tags.push_back(tag);
    send_chained.push_back(chained);
    return tag;
  endfunction

  function automatic bit idle();
    return send_queue.size() == 0 && !sending;
  endfunction

  // send queued frames while the node is out of reset; the upstream node
  // shares the ring reset, so a reset cuts the frame it is sending
  bit sending = 0;
  real frame_start_ns = 0;
  initial begin
    forever begin
      @(posedge ring_clk);
      #0.1;
      if (send_queue.size() > 0 && node_active === 1'b1) begin
        bit chain;
        sending = 1;
        do begin
          frame_t item;
          bit [7:0] bytes[7];
          bit [6:0][7:0] packed_bytes;
          packed_bytes = send_queue.pop_front();
          void'(send_chained.pop_front());
          for (int i = 0; i < 7; i++)
            bytes[i] = packed_bytes[i];
          item.tag = send_tags.pop_front();
          item.bytes = bytes;
          item.start = cycle;
          frame_start_ns = $realtime - 0.1;
          item.executed = bytes[0] == 0 && !bytes[1][7];
          if (item.executed)
            item.bytes[1][7] = 1;
          else if (!bytes[1][7])
            item.bytes[0] = bytes[0] - 1;
          expected.push_back(item);
          for (int i = 0; i < 7 && ring_rst_n; i++) begin
            ring_in_frame = 1;
            ring_in_data = bytes[i];
            @(posedge ring_clk);
            #0.1;
          end
          chain = send_queue.size() > 0 && send_chained[0] && ring_rst_n;
        end while (chain);
        ring_in_frame = 0;
        ring_in_data = $urandom;
        sending = 0;
      end
    end
  end

  // Wait for the response of a tagged request
  task automatic wait_response(input int tag, output bit [7:0] bytes[7], output bit found);
    found = 0;
    for (int i = 0; i < 80 && !found; i++) begin
      @(posedge ring_clk);
      if (responses.exists(tag)) begin
        bytes = responses[tag];
        responses.delete(tag);
        found = 1;
      end
    end
  endtask

  // Register access addressed to this node
  task automatic access(input bit write, input bit [7:0] address, input bit [31:0] data,
                        output int status, output bit [31:0] read_data);
    bit [7:0] bytes[7];
    bit [7:0] reply[7];
    bit found;
    int tag;
    bytes[0] = 0;
    bytes[1] = {7'b0, write};
    bytes[2] = address;
    for (int i = 0; i < 4; i++)
      bytes[3 + i] = data[8*i +: 8];
    tag = post(bytes);
    wait_response(tag, reply, found);
    status = -1;
    read_data = 0;
    if (!found) begin
      fail($sformatf("ring access to 0x%02h got no response", address));
    end else begin
      status = reply[1][6:4];
      read_data = {reply[6], reply[5], reply[4], reply[3]};
    end
  endtask

  // check every frame that leaves the node
  bit [7:0] collected[7];
  int collected_count = 0;
  int reset_edges = 0;
  longint collected_start = 0;

  always @(posedge ring_clk) begin
    if (node_active !== 1'b1) begin
      if (ring_out_frame !== 1'b0 && ring_rst_n === 1'b0)
        fail("ring_out_frame is high in ring reset");
      if (ring_rst_n === 1'b0)
        reset_edges++;
      if (reset_edges > 1 && ring_out_data !== 8'h00)
        fail($sformatf("ring_out_data is %h in ring reset", ring_out_data));
      if (expected.size() > 0)
        frames_lost += expected.size();
      expected.delete();
      collected_count = 0;
    end else if (ring_out_frame === 1'b1) begin
      reset_edges = 0;
      if (collected_count == 0)
        collected_start = cycle - 1;
      collected[collected_count] = ring_out_data;
      collected_count++;
      if (collected_count == 7) begin
        check_frame();
        collected_count = 0;
      end
    end else begin
      reset_edges = 0;
      if (ring_out_frame !== 1'b0)
        fail($sformatf("ring_out_frame is %b", ring_out_frame));
      else if (ring_out_data !== 8'h00)
        fail($sformatf("ring_out_data is %h between frames", ring_out_data));
      if (collected_count != 0)
        fail($sformatf("ring frame cut after %0d bytes", collected_count));
      collected_count = 0;
    end
  end

  always @(negedge ring_rst_n) begin
    #0.001;
    if (ring_out_frame !== 1'b0)
      fail("ring_out_frame did not fall with ring_rst_n");
  end

  function automatic void check_frame();
    frame_t item;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected ring frame %p", collected));
      return;
    end
    item = expected.pop_front();
    frames_checked++;
    if (collected_start != item.start + NODE_DELAY)
      fail($sformatf("ring frame left %0d cycles after it came in, not %0d",
                     collected_start - item.start, NODE_DELAY));
    if (item.executed) begin
      if (collected[0] != 0 || collected[2] != item.bytes[2] || collected[1][7] != 1 ||
          collected[1][3:0] != item.bytes[1][3:0])
        fail($sformatf("ring response %p to request %p", collected, item.bytes));

      // a write, and any access not done, carries its data bytes back unchanged
      if (item.bytes[1][0] || collected[1][6:4] != 0)
        for (int i = 3; i < 7; i++)
          if (collected[i] != item.bytes[i])
            fail($sformatf("ring response %p does not carry the data bytes of %p", collected, item.bytes));
      responses[item.tag] = collected;
    end else begin
      for (int i = 0; i < 7; i++)
        if (collected[i] != item.bytes[i])
          fail($sformatf("ring frame %p passed as %p", item.bytes, collected));
    end
  endfunction

endmodule
