// Register ring node

module wsched_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        clk,
  input  logic        core_reset_n,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data,
  input  logic        reg_known
);

  // Stage 0 is the input register and stage 15 the output register, 16 cycles pin to pin
  localparam int LAST_STAGE = 15;
  localparam logic [2:0] LAST_BYTE = 3'd6;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_RESET = 2'd1;
  localparam logic [1:0] STATUS_LATE = 2'd3;

  logic        ring_reset_n;
  logic        ring_reset;
  logic        core_ready;
  logic        core_in_reset;

  logic [7:0]  line_data [LAST_STAGE + 1];
  logic [LAST_STAGE:0] line_frame;
  logic [LAST_STAGE - 1:1] line_mark;

  logic        input_aligned;
  logic        accept;
  logic [2:0]  in_position;
  logic        byte_one;
  logic        is_request;
  logic        hop_zero;
  logic        claim;
  logic        decrement;
  logic        frame_end;
  logic        in_tag;

  logic        frame_write;
  logic [7:0]  frame_address;
  logic [31:0] frame_data;

  logic        pending;
  logic        pending_tag;
  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        request_tag;
  logic        request_live;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic [1:0]  result_status;
  logic [31:0] result_data;
  logic        channel_idle;
  logic        launch;
  logic        refuse;
  logic        take_result;

  logic [1:0]  slot_ready;
  logic [1:0]  slot_status [2];
  logic [31:0] slot_data [2];

  logic        status_time;
  logic        out_tag;
  logic [1:0]  status_code;
  logic        cancel_pending;
  logic        drop_request;
  logic [2:0]  out_position;
  logic        out_replace;
  logic        out_slot;
  logic        substitute;
  logic [7:0]  read_byte;

  // Synchronize the resets
  reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (ring_reset_n)
  );

  assign ring_reset = ~ring_reset_n;

  sync_2ff u_core_reset_sync (
    .clk (ring_clk),
    .d   (core_reset_n),
    .q   (core_ready)
  );

  assign core_in_reset = ~core_ready;

  // Skip the rest of a frame that was cut by the ring reset.
  // Bytes are taken only after an idle cycle has been sampled.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      input_aligned <= 1'b0;
    end else if (!line_frame[0]) begin
      input_aligned <= 1'b1;
    end
  end

  assign accept = line_frame[0] & input_aligned;

  // Count the byte position of stage 0
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      in_position <= 3'd0;
    end else if (accept && in_position != LAST_BYTE) begin
      in_position <= in_position + 3'd1;
    end else begin
      in_position <= 3'd0;
    end
  end

  // Decide on the frame while byte 1 is in stage 0 and byte 0 in stage 1
  assign byte_one = accept & (in_position == 3'd1);
  assign is_request = ~line_data[0][7];
  assign hop_zero = line_data[1] == 8'd0;
  assign claim = byte_one & is_request & hop_zero;
  assign decrement = byte_one & is_request & ~hop_zero;
  assign frame_end = accept & (in_position == LAST_BYTE) & line_mark[5];

  // Number the claimed frames, so that each result finds its frame at the output
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      in_tag <= 1'b0;
    end else if (claim) begin
      in_tag <= ~in_tag;
    end
  end

  // Shift the delay line
  // Stage 0 registers the pins and samples through the reset, so that an idle
  // cycle before the release counts for the input alignment.
  always_ff @(posedge ring_clk) begin
    line_frame[0] <= ring_in_frame;
    line_data[0] <= ring_in_data;
    if (ring_reset) begin
      line_frame[LAST_STAGE:1] <= '0;
      line_mark <= '0;
      for (int stage = 1; stage <= LAST_STAGE; stage++) begin
        line_data[stage] <= 8'b0;
      end
    end else begin
      line_frame[1] <= accept;
      line_data[1] <= accept ? line_data[0] : 8'b0;
      line_mark[1] <= claim;
      line_frame[2] <= line_frame[1];
      line_data[2] <= decrement ? line_data[1] - 8'd1 : line_data[1];
      line_mark[2] <= line_mark[1];
      for (int stage = 3; stage < LAST_STAGE; stage++) begin
        line_frame[stage] <= line_frame[stage - 1];
        line_data[stage] <= line_data[stage - 1];
        line_mark[stage] <= line_mark[stage - 1];
      end
      line_frame[LAST_STAGE] <= line_frame[LAST_STAGE - 1];
      if (status_time) begin
        line_data[LAST_STAGE] <= {1'b1, 1'b0, status_code, line_data[LAST_STAGE - 1][3:0]};
      end else if (substitute) begin
        line_data[LAST_STAGE] <= read_byte;
      end else begin
        line_data[LAST_STAGE] <= line_data[LAST_STAGE - 1];
      end
    end
  end

  // Take the fields of a claimed frame when its last byte is in stage 0
  always_ff @(posedge ring_clk) begin
    if (frame_end) begin
      frame_write <= line_data[5][0];
      frame_address <= line_data[4];
      frame_data <= {line_data[0], line_data[1], line_data[2], line_data[3]};
    end
  end

  // Hold one frame for the crossing; a newer claimed frame replaces it
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      pending <= 1'b0;
      pending_tag <= 1'b0;
    end else if (frame_end) begin
      pending <= 1'b1;
      pending_tag <= ~in_tag;
    end else if (cancel_pending || launch || refuse) begin
      pending <= 1'b0;
    end
  end

  assign channel_idle = ~request & ~acknowledge_seen;
  assign launch = pending & channel_idle & ~core_in_reset & ~cancel_pending;
  assign refuse = pending & core_in_reset & ~cancel_pending;
  assign take_result = request & acknowledge_seen & request_live & ~drop_request;

  // Raise the request; it falls when the acknowledge arrives
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request <= 1'b0;
      request_tag <= 1'b0;
      request_live <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
      request_tag <= pending_tag;
      request_live <= 1'b1;
    end else if (request && acknowledge_seen) begin
      request <= 1'b0;
      request_live <= 1'b0;
    end else if (drop_request) begin
      request_live <= 1'b0;
    end
  end

  // Keep the request fields fixed until the acknowledge is back
  always_ff @(posedge ring_clk) begin
    if (launch) begin
      request_write <= frame_write;
      request_address <= frame_address;
      request_data <= frame_data;
    end
  end

  wsched_ring_cdc u_cdc (
    .clk             (clk),
    .core_reset_n    (core_reset_n),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .result_status   (result_status),
    .result_data     (result_data),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_read_data   (reg_read_data),
    .reg_known       (reg_known)
  );

  sync_2ff u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // Store each result under its frame's tag
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      slot_ready <= 2'b0;
    end else begin
      for (int tag = 0; tag < 2; tag++) begin
        if (take_result && request_tag == tag[0]) begin
          slot_ready[tag] <= 1'b1;
          slot_status[tag] <= result_status;
          slot_data[tag] <= result_data;
        end else if (refuse && pending_tag == tag[0]) begin
          slot_ready[tag] <= 1'b1;
          slot_status[tag] <= STATUS_RESET;
        end else if (status_time && out_tag == tag[0]) begin
          slot_ready[tag] <= 1'b0;
        end
      end
    end
  end

  // Answer when the claimed byte 1 reaches the output register
  assign status_time = line_mark[LAST_STAGE - 1];
  assign cancel_pending = status_time & pending & (pending_tag == out_tag);
  assign drop_request = status_time & request & (request_tag == out_tag);

  always_comb begin
    if (slot_ready[out_tag]) begin
      status_code = slot_status[out_tag];
    end else if (core_in_reset) begin
      status_code = STATUS_RESET;
    end else begin
      status_code = STATUS_LATE;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      out_tag <= 1'b0;
    end else if (status_time) begin
      out_tag <= ~out_tag;
    end
  end

  // Follow the bytes after the status, and put the read data into bytes 3 to 6
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      out_position <= 3'd0;
      out_replace <= 1'b0;
      out_slot <= 1'b0;
    end else if (status_time) begin
      out_position <= 3'd2;
      out_replace <= (status_code == STATUS_DONE) & ~line_data[LAST_STAGE - 1][0];
      out_slot <= out_tag;
    end else if (line_frame[LAST_STAGE - 1] && out_position != 3'd0 && out_position != LAST_BYTE) begin
      out_position <= out_position + 3'd1;
    end else begin
      out_position <= 3'd0;
      out_replace <= 1'b0;
    end
  end

  assign substitute = out_replace & line_frame[LAST_STAGE - 1] & (out_position >= 3'd3);

  always_comb begin
    case (out_position)
      3'd3: read_byte = slot_data[out_slot][7:0];
      3'd4: read_byte = slot_data[out_slot][15:8];
      3'd5: read_byte = slot_data[out_slot][23:16];
      default: read_byte = slot_data[out_slot][31:24];
    endcase
  end

  // Drive the pins; the frame falls with the reset pin
  assign ring_out_data = line_data[LAST_STAGE];
  assign ring_out_frame = line_frame[LAST_STAGE] & ring_reset_n;

endmodule
