// Droop throttle and sensor

module wsched_throttle (
  input  logic        clk,
  input  logic        reset,
  input  logic [11:0] sensor_cfg,
  input  logic [5:0]  throttle_threshold,
  input  logic [3:0]  throttle_interval,
  input  logic        throttle_enable,
  input  logic        op_pick,
  output logic [5:0]  droop_code,
  output logic        alarm,
  output logic [9:0]  temp_code,
  output logic        pick_allowed
);

  logic [5:0] sensor_droop;
  logic       sensor_alarm;
  logic [9:0] sensor_temp;
  logic [3:0] hold_count;
  logic [3:0] hold_start;
  logic       droop_high;

  droop_temp_sensor u_sensor (
    .clk   (clk),
    .cfg   (sensor_cfg),
    .droop (sensor_droop),
    .alarm (sensor_alarm),
    .temp  (sensor_temp)
  );

  // Register sensor outputs
  always_ff @(posedge clk) begin
    if (reset) begin
      droop_code <= 6'd0;
      alarm      <= 1'b0;
      temp_code  <= 10'd0;
    end else begin
      droop_code <= sensor_droop;
      alarm      <= sensor_alarm;
      temp_code  <= sensor_temp;
    end
  end

  // Count cycles since the last op pick
  assign hold_start = (throttle_interval == 4'd0) ? 4'd0 : throttle_interval - 4'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_count <= 4'd0;
    end else if (op_pick) begin
      hold_count <= hold_start;
    end else if (hold_count != 4'd0) begin
      hold_count <= hold_count - 4'd1;
    end
  end

  // Hold picks while the droop is high
  assign droop_high   = throttle_enable && (droop_code >= throttle_threshold);
  assign pick_allowed = !droop_high || (hold_count == 4'd0);

endmodule
