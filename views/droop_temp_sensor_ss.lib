library (droop_temp_sensor_ss) {
  comment : "Droop and temperature sensor, abstract timing view";
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDDS, 0.63);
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
  nom_temperature : 100;
  nom_voltage : 0.63;
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;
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
    cell_leakage_power : 1000000.0;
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
            "45.50, 45.70, 46.10, 46.90, 48.50, 51.70, 58.10", \
            "45.80, 46.00, 46.40, 47.20, 48.80, 52.00, 58.40", \
            "46.40, 46.60, 47.00, 47.80, 49.40, 52.60, 59.00", \
            "47.60, 47.80, 48.20, 49.00, 50.60, 53.80, 60.20", \
            "50.00, 50.20, 50.60, 51.40, 53.00, 56.20, 62.60", \
            "54.80, 55.00, 55.40, 56.20, 57.80, 61.00, 67.40", \
            "64.40, 64.60, 65.00, 65.80, 67.40, 70.60, 77.00" \
          );
        }
        fall_constraint (constraint_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("5, 10, 20, 40, 80, 160, 320");
          values ( \
            "45.50, 45.70, 46.10, 46.90, 48.50, 51.70, 58.10", \
            "45.80, 46.00, 46.40, 47.20, 48.80, 52.00, 58.40", \
            "46.40, 46.60, 47.00, 47.80, 49.40, 52.60, 59.00", \
            "47.60, 47.80, 48.20, 49.00, 50.60, 53.80, 60.20", \
            "50.00, 50.20, 50.60, 51.40, 53.00, 56.20, 62.60", \
            "54.80, 55.00, 55.40, 56.20, 57.80, 61.00, 67.40", \
            "64.40, 64.60, 65.00, 65.80, 67.40, 70.60, 77.00" \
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
            "20.05, 20.20, 20.50, 21.10, 22.30, 24.70, 29.50", \
            "19.95, 20.10, 20.40, 21.00, 22.20, 24.60, 29.40", \
            "19.75, 19.90, 20.20, 20.80, 22.00, 24.40, 29.20", \
            "19.35, 19.50, 19.80, 20.40, 21.60, 24.00, 28.80", \
            "18.55, 18.70, 19.00, 19.60, 20.80, 23.20, 28.00", \
            "16.95, 17.10, 17.40, 18.00, 19.20, 21.60, 26.40", \
            "13.75, 13.90, 14.20, 14.80, 16.00, 18.40, 23.20" \
          );
        }
        fall_constraint (constraint_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("5, 10, 20, 40, 80, 160, 320");
          values ( \
            "20.05, 20.20, 20.50, 21.10, 22.30, 24.70, 29.50", \
            "19.95, 20.10, 20.40, 21.00, 22.20, 24.60, 29.40", \
            "19.75, 19.90, 20.20, 20.80, 22.00, 24.40, 29.20", \
            "19.35, 19.50, 19.80, 20.40, 21.60, 24.00, 28.80", \
            "18.55, 18.70, 19.00, 19.60, 20.80, 23.20, 28.00", \
            "16.95, 17.10, 17.40, 18.00, 19.20, 21.60, 26.40", \
            "13.75, 13.90, 14.20, 14.80, 16.00, 18.40, 23.20" \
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
            "280.00, 281.87, 285.62, 293.10, 308.08, 338.03, 397.94", \
            "280.40, 282.27, 286.02, 293.50, 308.48, 338.43, 398.34", \
            "281.20, 283.07, 286.82, 294.30, 309.28, 339.23, 399.14", \
            "282.80, 284.67, 288.42, 295.90, 310.88, 340.83, 400.74", \
            "286.00, 287.87, 291.62, 299.10, 314.08, 344.03, 403.94", \
            "292.40, 294.27, 298.02, 305.50, 320.48, 350.43, 410.34", \
            "305.20, 307.07, 310.82, 318.30, 333.28, 363.23, 423.14" \
          );
        }
        cell_fall (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "274.00, 275.87, 279.62, 287.10, 302.08, 332.03, 391.94", \
            "274.40, 276.27, 280.02, 287.50, 302.48, 332.43, 392.34", \
            "275.20, 277.07, 280.82, 288.30, 303.28, 333.23, 393.14", \
            "276.80, 278.67, 282.42, 289.90, 304.88, 334.83, 394.74", \
            "280.00, 281.87, 285.62, 293.10, 308.08, 338.03, 397.94", \
            "286.40, 288.27, 292.02, 299.50, 314.48, 344.43, 404.34", \
            "299.20, 301.07, 304.82, 312.30, 327.28, 357.23, 417.14" \
          );
        }
        rise_transition (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "21.84, 25.59, 33.08, 48.05, 78.00, 137.91, 257.72", \
            "21.94, 25.69, 33.18, 48.15, 78.10, 138.01, 257.82", \
            "22.14, 25.89, 33.38, 48.35, 78.30, 138.21, 258.02", \
            "22.54, 26.29, 33.78, 48.75, 78.70, 138.61, 258.42", \
            "23.34, 27.09, 34.58, 49.55, 79.50, 139.41, 259.22", \
            "24.94, 28.69, 36.18, 51.15, 81.10, 141.01, 260.82", \
            "28.14, 31.89, 39.38, 54.35, 84.30, 144.21, 264.02" \
          );
        }
        fall_transition (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "18.84, 22.59, 30.08, 45.05, 75.00, 134.91, 254.72", \
            "18.94, 22.69, 30.18, 45.15, 75.10, 135.01, 254.82", \
            "19.14, 22.89, 30.38, 45.35, 75.30, 135.21, 255.02", \
            "19.54, 23.29, 30.78, 45.75, 75.70, 135.61, 255.42", \
            "20.34, 24.09, 31.58, 46.55, 76.50, 136.41, 256.22", \
            "21.94, 25.69, 33.18, 48.15, 78.10, 138.01, 257.82", \
            "25.14, 28.89, 36.38, 51.35, 81.30, 141.21, 261.02" \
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
            "280.00, 281.87, 285.62, 293.10, 308.08, 338.03, 397.94", \
            "280.40, 282.27, 286.02, 293.50, 308.48, 338.43, 398.34", \
            "281.20, 283.07, 286.82, 294.30, 309.28, 339.23, 399.14", \
            "282.80, 284.67, 288.42, 295.90, 310.88, 340.83, 400.74", \
            "286.00, 287.87, 291.62, 299.10, 314.08, 344.03, 403.94", \
            "292.40, 294.27, 298.02, 305.50, 320.48, 350.43, 410.34", \
            "305.20, 307.07, 310.82, 318.30, 333.28, 363.23, 423.14" \
          );
        }
        cell_fall (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "274.00, 275.87, 279.62, 287.10, 302.08, 332.03, 391.94", \
            "274.40, 276.27, 280.02, 287.50, 302.48, 332.43, 392.34", \
            "275.20, 277.07, 280.82, 288.30, 303.28, 333.23, 393.14", \
            "276.80, 278.67, 282.42, 289.90, 304.88, 334.83, 394.74", \
            "280.00, 281.87, 285.62, 293.10, 308.08, 338.03, 397.94", \
            "286.40, 288.27, 292.02, 299.50, 314.48, 344.43, 404.34", \
            "299.20, 301.07, 304.82, 312.30, 327.28, 357.23, 417.14" \
          );
        }
        rise_transition (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "21.84, 25.59, 33.08, 48.05, 78.00, 137.91, 257.72", \
            "21.94, 25.69, 33.18, 48.15, 78.10, 138.01, 257.82", \
            "22.14, 25.89, 33.38, 48.35, 78.30, 138.21, 258.02", \
            "22.54, 26.29, 33.78, 48.75, 78.70, 138.61, 258.42", \
            "23.34, 27.09, 34.58, 49.55, 79.50, 139.41, 259.22", \
            "24.94, 28.69, 36.18, 51.15, 81.10, 141.01, 260.82", \
            "28.14, 31.89, 39.38, 54.35, 84.30, 144.21, 264.02" \
          );
        }
        fall_transition (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "18.84, 22.59, 30.08, 45.05, 75.00, 134.91, 254.72", \
            "18.94, 22.69, 30.18, 45.15, 75.10, 135.01, 254.82", \
            "19.14, 22.89, 30.38, 45.35, 75.30, 135.21, 255.02", \
            "19.54, 23.29, 30.78, 45.75, 75.70, 135.61, 255.42", \
            "20.34, 24.09, 31.58, 46.55, 76.50, 136.41, 256.22", \
            "21.94, 25.69, 33.18, 48.15, 78.10, 138.01, 257.82", \
            "25.14, 28.89, 36.38, 51.35, 81.30, 141.21, 261.02" \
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
            "280.00, 281.87, 285.62, 293.10, 308.08, 338.03, 397.94", \
            "280.40, 282.27, 286.02, 293.50, 308.48, 338.43, 398.34", \
            "281.20, 283.07, 286.82, 294.30, 309.28, 339.23, 399.14", \
            "282.80, 284.67, 288.42, 295.90, 310.88, 340.83, 400.74", \
            "286.00, 287.87, 291.62, 299.10, 314.08, 344.03, 403.94", \
            "292.40, 294.27, 298.02, 305.50, 320.48, 350.43, 410.34", \
            "305.20, 307.07, 310.82, 318.30, 333.28, 363.23, 423.14" \
          );
        }
        cell_fall (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "274.00, 275.87, 279.62, 287.10, 302.08, 332.03, 391.94", \
            "274.40, 276.27, 280.02, 287.50, 302.48, 332.43, 392.34", \
            "275.20, 277.07, 280.82, 288.30, 303.28, 333.23, 393.14", \
            "276.80, 278.67, 282.42, 289.90, 304.88, 334.83, 394.74", \
            "280.00, 281.87, 285.62, 293.10, 308.08, 338.03, 397.94", \
            "286.40, 288.27, 292.02, 299.50, 314.48, 344.43, 404.34", \
            "299.20, 301.07, 304.82, 312.30, 327.28, 357.23, 417.14" \
          );
        }
        rise_transition (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "21.84, 25.59, 33.08, 48.05, 78.00, 137.91, 257.72", \
            "21.94, 25.69, 33.18, 48.15, 78.10, 138.01, 257.82", \
            "22.14, 25.89, 33.38, 48.35, 78.30, 138.21, 258.02", \
            "22.54, 26.29, 33.78, 48.75, 78.70, 138.61, 258.42", \
            "23.34, 27.09, 34.58, 49.55, 79.50, 139.41, 259.22", \
            "24.94, 28.69, 36.18, 51.15, 81.10, 141.01, 260.82", \
            "28.14, 31.89, 39.38, 54.35, 84.30, 144.21, 264.02" \
          );
        }
        fall_transition (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "18.84, 22.59, 30.08, 45.05, 75.00, 134.91, 254.72", \
            "18.94, 22.69, 30.18, 45.15, 75.10, 135.01, 254.82", \
            "19.14, 22.89, 30.38, 45.35, 75.30, 135.21, 255.02", \
            "19.54, 23.29, 30.78, 45.75, 75.70, 135.61, 255.42", \
            "20.34, 24.09, 31.58, 46.55, 76.50, 136.41, 256.22", \
            "21.94, 25.69, 33.18, 48.15, 78.10, 138.01, 257.82", \
            "25.14, 28.89, 36.38, 51.35, 81.30, 141.21, 261.02" \
          );
        }
      }
    }
  }
}
