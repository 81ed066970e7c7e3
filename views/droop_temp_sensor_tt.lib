library (droop_temp_sensor_tt) {
  comment : "Droop and temperature sensor, abstract timing view";
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDDS, 0.7);
  voltage_map (VSS, 0);
  default_max_transition : 320;
  default_fanout_load : 1;
  default_cell_leakage_power : 0;
  default_output_pin_cap : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.7;
  operating_conditions (PVT_0P7V_25C) {
    process : 1;
    temperature : 25;
    voltage : 0.7;
  }
  default_operating_conditions : PVT_0P7V_25C;
  lu_table_template (delay_template_7x7) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 10, 20, 40, 80, 160, 320");
    index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
  }
  lu_table_template (constraint_template_7x7) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1 ("5, 10, 20, 40, 80, 160, 320");
    index_2 ("5, 10, 20, 40, 80, 160, 320");
  }
  type (bus_cfg) {
    base_type : array; data_type : bit; bit_width : 12; bit_from : 11; bit_to : 0; downto : true;
  }
  type (bus_droop) {
    base_type : array; data_type : bit; bit_width : 6; bit_from : 5; bit_to : 0; downto : true;
  }
  type (bus_temp) {
    base_type : array; data_type : bit; bit_width : 10; bit_from : 9; bit_to : 0; downto : true;
  }
  cell (droop_temp_sensor) {
    area : 240.0;
    is_macro_cell : true;
    cell_leakage_power : 150000.0;
    pg_pin (VDDS) {
      voltage_name : VDDS;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.2;
      related_power_pin : VDDS;
      related_ground_pin : VSS;
      max_transition : 160;
    }
    bus (cfg) {
      bus_type : bus_cfg;
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDDS;
      related_ground_pin : VSS;
      max_transition : 320;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (constraint_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("5, 10, 20, 40, 80, 160, 320");
          values ( \
            "32.40, 32.56, 32.88, 33.52, 34.80, 37.36, 42.48", \
            "32.64, 32.80, 33.12, 33.76, 35.04, 37.60, 42.72", \
            "33.12, 33.28, 33.60, 34.24, 35.52, 38.08, 43.20", \
            "34.08, 34.24, 34.56, 35.20, 36.48, 39.04, 44.16", \
            "36.00, 36.16, 36.48, 37.12, 38.40, 40.96, 46.08", \
            "39.84, 40.00, 40.32, 40.96, 42.24, 44.80, 49.92", \
            "47.52, 47.68, 48.00, 48.64, 49.92, 52.48, 57.60" \
          );
        }
        fall_constraint (constraint_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("5, 10, 20, 40, 80, 160, 320");
          values ( \
            "32.40, 32.56, 32.88, 33.52, 34.80, 37.36, 42.48", \
            "32.64, 32.80, 33.12, 33.76, 35.04, 37.60, 42.72", \
            "33.12, 33.28, 33.60, 34.24, 35.52, 38.08, 43.20", \
            "34.08, 34.24, 34.56, 35.20, 36.48, 39.04, 44.16", \
            "36.00, 36.16, 36.48, 37.12, 38.40, 40.96, 46.08", \
            "39.84, 40.00, 40.32, 40.96, 42.24, 44.80, 49.92", \
            "47.52, 47.68, 48.00, 48.64, 49.92, 52.48, 57.60" \
          );
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (constraint_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("5, 10, 20, 40, 80, 160, 320");
          values ( \
            "14.04, 14.16, 14.40, 14.88, 15.84, 17.76, 21.60", \
            "13.96, 14.08, 14.32, 14.80, 15.76, 17.68, 21.52", \
            "13.80, 13.92, 14.16, 14.64, 15.60, 17.52, 21.36", \
            "13.48, 13.60, 13.84, 14.32, 15.28, 17.20, 21.04", \
            "12.84, 12.96, 13.20, 13.68, 14.64, 16.56, 20.40", \
            "11.56, 11.68, 11.92, 12.40, 13.36, 15.28, 19.12", \
            "9.00, 9.12, 9.36, 9.84, 10.80, 12.72, 16.56" \
          );
        }
        fall_constraint (constraint_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("5, 10, 20, 40, 80, 160, 320");
          values ( \
            "14.04, 14.16, 14.40, 14.88, 15.84, 17.76, 21.60", \
            "13.96, 14.08, 14.32, 14.80, 15.76, 17.68, 21.52", \
            "13.80, 13.92, 14.16, 14.64, 15.60, 17.52, 21.36", \
            "13.48, 13.60, 13.84, 14.32, 15.28, 17.20, 21.04", \
            "12.84, 12.96, 13.20, 13.68, 14.64, 16.56, 20.40", \
            "11.56, 11.68, 11.92, 12.40, 13.36, 15.28, 19.12", \
            "9.00, 9.12, 9.36, 9.84, 10.80, 12.72, 16.56" \
          );
        }
      }
    }
    bus (droop) {
      bus_type : bus_droop;
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDDS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "200.00, 201.50, 204.49, 210.48, 222.46, 246.43, 294.35", \
            "200.40, 201.90, 204.89, 210.88, 222.86, 246.83, 294.75", \
            "201.20, 202.70, 205.69, 211.68, 223.66, 247.63, 295.55", \
            "202.80, 204.30, 207.29, 213.28, 225.26, 249.23, 297.15", \
            "206.00, 207.50, 210.49, 216.48, 228.46, 252.43, 300.35", \
            "212.40, 213.90, 216.89, 222.88, 234.86, 258.83, 306.75", \
            "225.20, 226.70, 229.69, 235.68, 247.66, 271.63, 319.55" \
          );
        }
        cell_fall (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "195.20, 196.70, 199.69, 205.68, 217.66, 241.63, 289.55", \
            "195.60, 197.10, 200.09, 206.08, 218.06, 242.03, 289.95", \
            "196.40, 197.90, 200.89, 206.88, 218.86, 242.83, 290.75", \
            "198.00, 199.50, 202.49, 208.48, 220.46, 244.43, 292.35", \
            "201.20, 202.70, 205.69, 211.68, 223.66, 247.63, 295.55", \
            "207.60, 209.10, 212.09, 218.08, 230.06, 254.03, 301.95", \
            "220.40, 221.90, 224.89, 230.88, 242.86, 266.83, 314.75" \
          );
        }
        rise_transition (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "17.50, 20.49, 26.48, 38.46, 62.42, 110.35, 206.19", \
            "17.60, 20.59, 26.58, 38.56, 62.52, 110.45, 206.29", \
            "17.80, 20.79, 26.78, 38.76, 62.72, 110.65, 206.49", \
            "18.20, 21.19, 27.18, 39.16, 63.12, 111.05, 206.89", \
            "19.00, 21.99, 27.98, 39.96, 63.92, 111.85, 207.69", \
            "20.60, 23.59, 29.58, 41.56, 65.52, 113.45, 209.29", \
            "23.80, 26.79, 32.78, 44.76, 68.72, 116.65, 212.49" \
          );
        }
        fall_transition (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "15.10, 18.09, 24.08, 36.06, 60.02, 107.95, 203.79", \
            "15.20, 18.19, 24.18, 36.16, 60.12, 108.05, 203.89", \
            "15.40, 18.39, 24.38, 36.36, 60.32, 108.25, 204.09", \
            "15.80, 18.79, 24.78, 36.76, 60.72, 108.65, 204.49", \
            "16.60, 19.59, 25.58, 37.56, 61.52, 109.45, 205.29", \
            "18.20, 21.19, 27.18, 39.16, 63.12, 111.05, 206.89", \
            "21.40, 24.39, 30.38, 42.36, 66.32, 114.25, 210.09" \
          );
        }
      }
    }
    pin (alarm) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDDS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "200.00, 201.50, 204.49, 210.48, 222.46, 246.43, 294.35", \
            "200.40, 201.90, 204.89, 210.88, 222.86, 246.83, 294.75", \
            "201.20, 202.70, 205.69, 211.68, 223.66, 247.63, 295.55", \
            "202.80, 204.30, 207.29, 213.28, 225.26, 249.23, 297.15", \
            "206.00, 207.50, 210.49, 216.48, 228.46, 252.43, 300.35", \
            "212.40, 213.90, 216.89, 222.88, 234.86, 258.83, 306.75", \
            "225.20, 226.70, 229.69, 235.68, 247.66, 271.63, 319.55" \
          );
        }
        cell_fall (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "195.20, 196.70, 199.69, 205.68, 217.66, 241.63, 289.55", \
            "195.60, 197.10, 200.09, 206.08, 218.06, 242.03, 289.95", \
            "196.40, 197.90, 200.89, 206.88, 218.86, 242.83, 290.75", \
            "198.00, 199.50, 202.49, 208.48, 220.46, 244.43, 292.35", \
            "201.20, 202.70, 205.69, 211.68, 223.66, 247.63, 295.55", \
            "207.60, 209.10, 212.09, 218.08, 230.06, 254.03, 301.95", \
            "220.40, 221.90, 224.89, 230.88, 242.86, 266.83, 314.75" \
          );
        }
        rise_transition (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "17.50, 20.49, 26.48, 38.46, 62.42, 110.35, 206.19", \
            "17.60, 20.59, 26.58, 38.56, 62.52, 110.45, 206.29", \
            "17.80, 20.79, 26.78, 38.76, 62.72, 110.65, 206.49", \
            "18.20, 21.19, 27.18, 39.16, 63.12, 111.05, 206.89", \
            "19.00, 21.99, 27.98, 39.96, 63.92, 111.85, 207.69", \
            "20.60, 23.59, 29.58, 41.56, 65.52, 113.45, 209.29", \
            "23.80, 26.79, 32.78, 44.76, 68.72, 116.65, 212.49" \
          );
        }
        fall_transition (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "15.10, 18.09, 24.08, 36.06, 60.02, 107.95, 203.79", \
            "15.20, 18.19, 24.18, 36.16, 60.12, 108.05, 203.89", \
            "15.40, 18.39, 24.38, 36.36, 60.32, 108.25, 204.09", \
            "15.80, 18.79, 24.78, 36.76, 60.72, 108.65, 204.49", \
            "16.60, 19.59, 25.58, 37.56, 61.52, 109.45, 205.29", \
            "18.20, 21.19, 27.18, 39.16, 63.12, 111.05, 206.89", \
            "21.40, 24.39, 30.38, 42.36, 66.32, 114.25, 210.09" \
          );
        }
      }
    }
    bus (temp) {
      bus_type : bus_temp;
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDDS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "200.00, 201.50, 204.49, 210.48, 222.46, 246.43, 294.35", \
            "200.40, 201.90, 204.89, 210.88, 222.86, 246.83, 294.75", \
            "201.20, 202.70, 205.69, 211.68, 223.66, 247.63, 295.55", \
            "202.80, 204.30, 207.29, 213.28, 225.26, 249.23, 297.15", \
            "206.00, 207.50, 210.49, 216.48, 228.46, 252.43, 300.35", \
            "212.40, 213.90, 216.89, 222.88, 234.86, 258.83, 306.75", \
            "225.20, 226.70, 229.69, 235.68, 247.66, 271.63, 319.55" \
          );
        }
        cell_fall (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "195.20, 196.70, 199.69, 205.68, 217.66, 241.63, 289.55", \
            "195.60, 197.10, 200.09, 206.08, 218.06, 242.03, 289.95", \
            "196.40, 197.90, 200.89, 206.88, 218.86, 242.83, 290.75", \
            "198.00, 199.50, 202.49, 208.48, 220.46, 244.43, 292.35", \
            "201.20, 202.70, 205.69, 211.68, 223.66, 247.63, 295.55", \
            "207.60, 209.10, 212.09, 218.08, 230.06, 254.03, 301.95", \
            "220.40, 221.90, 224.89, 230.88, 242.86, 266.83, 314.75" \
          );
        }
        rise_transition (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "17.50, 20.49, 26.48, 38.46, 62.42, 110.35, 206.19", \
            "17.60, 20.59, 26.58, 38.56, 62.52, 110.45, 206.29", \
            "17.80, 20.79, 26.78, 38.76, 62.72, 110.65, 206.49", \
            "18.20, 21.19, 27.18, 39.16, 63.12, 111.05, 206.89", \
            "19.00, 21.99, 27.98, 39.96, 63.92, 111.85, 207.69", \
            "20.60, 23.59, 29.58, 41.56, 65.52, 113.45, 209.29", \
            "23.80, 26.79, 32.78, 44.76, 68.72, 116.65, 212.49" \
          );
        }
        fall_transition (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "15.10, 18.09, 24.08, 36.06, 60.02, 107.95, 203.79", \
            "15.20, 18.19, 24.18, 36.16, 60.12, 108.05, 203.89", \
            "15.40, 18.39, 24.38, 36.36, 60.32, 108.25, 204.09", \
            "15.80, 18.79, 24.78, 36.76, 60.72, 108.65, 204.49", \
            "16.60, 19.59, 25.58, 37.56, 61.52, 109.45, 205.29", \
            "18.20, 21.19, 27.18, 39.16, 63.12, 111.05, 206.89", \
            "21.40, 24.39, 30.38, 42.36, 66.32, 114.25, 210.09" \
          );
        }
      }
    }
  }
}
