// Barrier bank sequencer

module wsched_barrier_bank (
  input  logic        clk,
  input  logic        reset,
  input  logic        reserve,
  input  logic [3:0]  reserve_warp,
  input  logic [15:0] cancel,
  input  logic        commit,
  input  logic [2:0]  commit_class,
  input  logic [3:0]  commit_index,
  input  logic [31:0] commit_mask,
  input  logic [31:0] owner_active,
  input  logic [31:0] owner_waiting,
  input  logic [15:0] owner_waiting_barriers,
  input  logic [15:0] owner_setup,
  input  logic [63:0] read_data,
  output logic        ram_enable,
  output logic        ram_write,
  output logic [7:0]  ram_address,
  output logic [63:0] ram_write_data,
  output logic        busy,
  output logic [3:0]  owner,
  output logic        setup_write,
  output logic        waiting_write,
  output logic [31:0] waiting_value,
  output logic        barrier_write,
  output logic        barrier_waits,
  output logic [3:0]  barrier_index,
  output logic        search_request
);

  localparam logic [2:0] STATE_IDLE         = 3'd0;
  localparam logic [2:0] STATE_RESERVED     = 3'd1;
  localparam logic [2:0] STATE_SETUP_WRITE  = 3'd2;
  localparam logic [2:0] STATE_ARRIVE_READ  = 3'd3;
  localparam logic [2:0] STATE_ARRIVE_WRITE = 3'd4;
  localparam logic [2:0] STATE_EXIT_NONE    = 3'd5;
  localparam logic [2:0] STATE_EXIT_READ    = 3'd6;
  localparam logic [2:0] STATE_EXIT_WRITE   = 3'd7;

  localparam logic [2:0] CLASS_SETUP  = 3'd2;
  localparam logic [2:0] CLASS_ARRIVE = 3'd3;

  logic [2:0]  state;
  logic [2:0]  state_next;
  logic [3:0]  index;
  logic [31:0] mask;
  logic [15:0] todo;
  logic [15:0] todo_next;
  logic [3:0]  todo_lowest;
  logic        set_up;
  logic [31:0] participants;
  logic [31:0] arrived;
  logic [31:0] arrived_after;
  logic        release_now;

  // Find the next barrier to re-check
  always_comb begin
    todo_lowest = 4'd0;
    for (int b = 15; b >= 0; b--) begin
      if (todo[b]) begin
        todo_lowest = 4'(b);
      end
    end
  end

  // Judge the release from the word just read
  assign set_up        = owner_setup[index];
  assign participants  = set_up ? read_data[31:0] : 32'd0;
  assign arrived       = set_up ? read_data[63:32] : 32'd0;
  assign arrived_after = (state == STATE_ARRIVE_WRITE) ? (arrived | mask) : arrived;
  assign release_now   = ((participants & owner_active & ~arrived_after) == 32'd0);
  assign todo_next     = todo & ~(16'd1 << index);

  always_comb begin
    state_next     = state;
    ram_enable     = 1'b0;
    ram_write      = 1'b0;
    ram_address    = {owner, index};
    ram_write_data = 64'd0;
    setup_write    = 1'b0;
    waiting_write  = 1'b0;
    waiting_value  = owner_waiting;
    barrier_write  = 1'b0;
    barrier_waits  = 1'b0;
    search_request = 1'b0;
    case (state)
      STATE_IDLE: begin
        if (reserve) begin
          state_next = STATE_RESERVED;
        end
      end
      STATE_RESERVED: begin
        if (cancel[owner]) begin
          state_next = STATE_IDLE;
        end else if (commit) begin
          if (commit_class == CLASS_SETUP) begin
            state_next = STATE_SETUP_WRITE;
          end else if (commit_class == CLASS_ARRIVE) begin
            state_next = STATE_ARRIVE_READ;
          end else if (owner_waiting_barriers == 16'd0) begin
            state_next = STATE_EXIT_NONE;
          end else begin
            state_next = STATE_EXIT_READ;
          end
        end
      end
      STATE_SETUP_WRITE: begin
        ram_enable     = 1'b1;
        ram_write      = 1'b1;
        ram_write_data = {32'd0, mask};
        setup_write    = 1'b1;
        state_next     = STATE_IDLE;
      end
      STATE_ARRIVE_READ: begin
        ram_enable = 1'b1;
        state_next = STATE_ARRIVE_WRITE;
      end
      STATE_ARRIVE_WRITE: begin
        ram_enable     = 1'b1;
        ram_write      = 1'b1;
        ram_write_data = release_now ? 64'd0 : {arrived_after, participants};
        waiting_write  = 1'b1;
        waiting_value  = release_now ? (owner_waiting & ~arrived_after) : (owner_waiting | mask);
        barrier_write  = 1'b1;
        barrier_waits  = !release_now;
        search_request = |(owner_active & ~waiting_value);
        state_next     = STATE_IDLE;
      end
      STATE_EXIT_NONE: begin
        search_request = |(owner_active & ~owner_waiting);
        state_next     = STATE_IDLE;
      end
      STATE_EXIT_READ: begin
        ram_enable  = 1'b1;
        ram_address = {owner, todo_lowest};
        state_next  = STATE_EXIT_WRITE;
      end
      default: begin
        ram_enable     = 1'b1;
        ram_write      = 1'b1;
        ram_write_data = release_now ? 64'd0 : read_data;
        waiting_write  = release_now;
        waiting_value  = release_now ? (owner_waiting & ~arrived_after) : owner_waiting;
        barrier_write  = release_now;
        if (todo_next == 16'd0) begin
          search_request = |(owner_active & ~waiting_value);
          state_next     = STATE_IDLE;
        end else begin
          state_next = STATE_EXIT_READ;
        end
      end
    endcase
  end

  assign busy          = (state != STATE_IDLE);
  assign barrier_index = index;

  // Step the sequencer
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      owner <= 4'd0;
      index <= 4'd0;
      todo  <= 16'd0;
    end else begin
      state <= state_next;
      if ((state == STATE_IDLE) && reserve) begin
        owner <= reserve_warp;
      end
      if ((state == STATE_RESERVED) && commit) begin
        index <= commit_index;
        todo  <= owner_waiting_barriers;
      end else if (state == STATE_EXIT_READ) begin
        index <= todo_lowest;
      end else if (state == STATE_EXIT_WRITE) begin
        todo <= todo_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((state == STATE_RESERVED) && commit) begin
      mask <= commit_mask;
    end
  end

endmodule
