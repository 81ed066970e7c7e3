// Core-domain register map

module wsched_regs (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] reg_read_data,
  output logic        reg_known,
  input  logic [3:0]  error_set,
  input  logic [5:0]  droop_code,
  input  logic        alarm,
  input  logic [9:0]  temp_code,
  input  logic [31:0] live_mask,
  input  logic [23:0] credit_counts,
  output logic [5:0]  throttle_threshold,
  output logic [3:0]  throttle_interval,
  output logic        throttle_enable,
  output logic [11:0] sensor_cfg
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_ERROR = 8'h01;
  localparam logic [7:0] ADDRESS_THROTTLE = 8'h02;
  localparam logic [7:0] ADDRESS_SENSOR_CFG = 8'h03;
  localparam logic [7:0] ADDRESS_SENSOR = 8'h04;
  localparam logic [7:0] ADDRESS_LIVE = 8'h05;
  localparam logic [7:0] ADDRESS_CREDITS = 8'h06;

  localparam logic [31:0] BLOCK_ID = 32'h5753_4801;
  localparam logic [5:0] THRESHOLD_RESET = 6'h30;
  localparam logic [3:0] INTERVAL_RESET = 4'h4;

  logic [3:0]  error_bits;
  logic [5:0]  threshold;
  logic [3:0]  interval;
  logic        enable;
  logic [11:0] sensor_config;
  logic [5:0]  droop_seen;
  logic        alarm_seen;
  logic [9:0]  temp_seen;
  logic        write_strobe;
  logic [3:0]  error_clear;

  // Decode the access
  assign reg_known = reg_address <= ADDRESS_CREDITS;
  assign write_strobe = reg_valid & reg_write;
  assign error_clear = (write_strobe && reg_address == ADDRESS_ERROR) ? reg_write_data[3:0] : 4'b0;

  // Keep the sticky error bits; a new error wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      error_bits <= 4'b0;
    end else begin
      error_bits <= (error_bits & ~error_clear) | error_set;
    end
  end

  // Write the throttle and sensor settings
  always_ff @(posedge clk) begin
    if (reset) begin
      threshold <= THRESHOLD_RESET;
      interval <= INTERVAL_RESET;
      enable <= 1'b1;
      sensor_config <= 12'b0;
    end else if (write_strobe) begin
      if (reg_address == ADDRESS_THROTTLE) begin
        threshold <= reg_write_data[5:0];
        interval <= reg_write_data[11:8];
        enable <= reg_write_data[16];
      end
      if (reg_address == ADDRESS_SENSOR_CFG) begin
        sensor_config <= reg_write_data[11:0];
      end
    end
  end

  // Sample the sensor readings for the ring
  always_ff @(posedge clk) begin
    if (reset) begin
      droop_seen <= 6'b0;
      alarm_seen <= 1'b0;
      temp_seen <= 10'b0;
    end else begin
      droop_seen <= droop_code;
      alarm_seen <= alarm;
      temp_seen <= temp_code;
    end
  end

  // Select the read word
  always_comb begin
    reg_read_data = 32'b0;
    case (reg_address)
      ADDRESS_ID: reg_read_data = BLOCK_ID;
      ADDRESS_ERROR: reg_read_data[3:0] = error_bits;
      ADDRESS_THROTTLE: reg_read_data = {15'b0, enable, 4'b0, interval, 2'b0, threshold};
      ADDRESS_SENSOR_CFG: reg_read_data[11:0] = sensor_config;
      ADDRESS_SENSOR: reg_read_data = {6'b0, temp_seen, 9'b0, alarm_seen, droop_seen};
      ADDRESS_LIVE: reg_read_data = live_mask;
      ADDRESS_CREDITS: reg_read_data[23:0] = credit_counts;
      default: reg_read_data = 32'b0;
    endcase
  end

  // Drive the settings; an interval of 0 acts as 1
  assign throttle_threshold = threshold;
  assign throttle_interval = (interval == 4'd0) ? 4'd1 : interval;
  assign throttle_enable = enable;
  assign sensor_cfg = test_mode ? 12'b0 : sensor_config;

endmodule
