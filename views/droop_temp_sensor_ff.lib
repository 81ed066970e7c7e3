library (droop_temp_sensor_ff) {
  comment : "Droop and temperature sensor, abstract timing view";
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDDS, 0.77);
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
  nom_temperature : 0;
  nom_voltage : 0.77;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;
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
    cell_leakage_power : 300000.0;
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
            "24.32, 24.46, 24.71, 25.23, 26.27, 28.36, 32.52", \
            "24.52, 24.65, 24.91, 25.43, 26.47, 28.55, 32.71", \
            "24.91, 25.04, 25.30, 25.82, 26.86, 28.94, 33.10", \
            "25.69, 25.82, 26.08, 26.60, 27.64, 29.72, 33.88", \
            "27.25, 27.38, 27.64, 28.16, 29.20, 31.28, 35.44", \
            "30.37, 30.50, 30.76, 31.28, 32.32, 34.40, 38.56", \
            "36.61, 36.74, 37.00, 37.52, 38.56, 40.64, 44.80" \
          );
        }
        fall_constraint (constraint_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("5, 10, 20, 40, 80, 160, 320");
          values ( \
            "24.32, 24.46, 24.71, 25.23, 26.27, 28.36, 32.52", \
            "24.52, 24.65, 24.91, 25.43, 26.47, 28.55, 32.71", \
            "24.91, 25.04, 25.30, 25.82, 26.86, 28.94, 33.10", \
            "25.69, 25.82, 26.08, 26.60, 27.64, 29.72, 33.88", \
            "27.25, 27.38, 27.64, 28.16, 29.20, 31.28, 35.44", \
            "30.37, 30.50, 30.76, 31.28, 32.32, 34.40, 38.56", \
            "36.61, 36.74, 37.00, 37.52, 38.56, 40.64, 44.80" \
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
            "10.03, 10.13, 10.33, 10.71, 11.50, 13.05, 16.18", \
            "9.97, 10.06, 10.26, 10.65, 11.43, 12.99, 16.11", \
            "9.84, 9.94, 10.13, 10.52, 11.30, 12.86, 15.98", \
            "9.58, 9.68, 9.87, 10.26, 11.04, 12.60, 15.72", \
            "9.06, 9.16, 9.35, 9.74, 10.52, 12.08, 15.20", \
            "8.02, 8.12, 8.31, 8.70, 9.48, 11.04, 14.16", \
            "5.94, 6.04, 6.23, 6.62, 7.40, 8.96, 12.08" \
          );
        }
        fall_constraint (constraint_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("5, 10, 20, 40, 80, 160, 320");
          values ( \
            "10.03, 10.13, 10.33, 10.71, 11.50, 13.05, 16.18", \
            "9.97, 10.06, 10.26, 10.65, 11.43, 12.99, 16.11", \
            "9.84, 9.94, 10.13, 10.52, 11.30, 12.86, 15.98", \
            "9.58, 9.68, 9.87, 10.26, 11.04, 12.60, 15.72", \
            "9.06, 9.16, 9.35, 9.74, 10.52, 12.08, 15.20", \
            "8.02, 8.12, 8.31, 8.70, 9.48, 11.04, 14.16", \
            "5.94, 6.04, 6.23, 6.62, 7.40, 8.96, 12.08" \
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
            "150.00, 151.22, 153.65, 158.52, 168.25, 187.72, 226.66", \
            "150.40, 151.62, 154.05, 158.92, 168.65, 188.12, 227.06", \
            "151.20, 152.42, 154.85, 159.72, 169.45, 188.92, 227.86", \
            "152.80, 154.02, 156.45, 161.32, 171.05, 190.52, 229.46", \
            "156.00, 157.22, 159.65, 164.52, 174.25, 193.72, 232.66", \
            "162.40, 163.62, 166.05, 170.92, 180.65, 200.12, 239.06", \
            "175.20, 176.42, 178.85, 183.72, 193.45, 212.92, 251.86" \
          );
        }
        cell_fall (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "146.10, 147.32, 149.75, 154.62, 164.35, 183.82, 222.76", \
            "146.50, 147.72, 150.15, 155.02, 164.75, 184.22, 223.16", \
            "147.30, 148.52, 150.95, 155.82, 165.55, 185.02, 223.96", \
            "148.90, 150.12, 152.55, 157.42, 167.15, 186.62, 225.56", \
            "152.10, 153.32, 155.75, 160.62, 170.35, 189.82, 228.76", \
            "158.50, 159.72, 162.15, 167.02, 176.75, 196.22, 235.16", \
            "171.30, 172.52, 174.95, 179.82, 189.55, 209.02, 247.96" \
          );
        }
        rise_transition (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "14.23, 16.67, 21.53, 31.27, 50.74, 89.68, 167.55", \
            "14.33, 16.77, 21.63, 31.37, 50.84, 89.78, 167.65", \
            "14.53, 16.97, 21.83, 31.57, 51.04, 89.98, 167.85", \
            "14.93, 17.37, 22.23, 31.97, 51.44, 90.38, 168.25", \
            "15.73, 18.17, 23.03, 32.77, 52.24, 91.18, 169.05", \
            "17.33, 19.77, 24.63, 34.37, 53.84, 92.78, 170.65", \
            "20.53, 22.97, 27.83, 37.57, 57.04, 95.98, 173.85" \
          );
        }
        fall_transition (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "12.28, 14.72, 19.58, 29.32, 48.79, 87.73, 165.60", \
            "12.38, 14.82, 19.68, 29.42, 48.89, 87.83, 165.70", \
            "12.58, 15.02, 19.88, 29.62, 49.09, 88.03, 165.90", \
            "12.98, 15.42, 20.28, 30.02, 49.49, 88.43, 166.30", \
            "13.78, 16.22, 21.08, 30.82, 50.29, 89.23, 167.10", \
            "15.38, 17.82, 22.68, 32.42, 51.89, 90.83, 168.70", \
            "18.58, 21.02, 25.88, 35.62, 55.09, 94.03, 171.90" \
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
            "150.00, 151.22, 153.65, 158.52, 168.25, 187.72, 226.66", \
            "150.40, 151.62, 154.05, 158.92, 168.65, 188.12, 227.06", \
            "151.20, 152.42, 154.85, 159.72, 169.45, 188.92, 227.86", \
            "152.80, 154.02, 156.45, 161.32, 171.05, 190.52, 229.46", \
            "156.00, 157.22, 159.65, 164.52, 174.25, 193.72, 232.66", \
            "162.40, 163.62, 166.05, 170.92, 180.65, 200.12, 239.06", \
            "175.20, 176.42, 178.85, 183.72, 193.45, 212.92, 251.86" \
          );
        }
        cell_fall (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "146.10, 147.32, 149.75, 154.62, 164.35, 183.82, 222.76", \
            "146.50, 147.72, 150.15, 155.02, 164.75, 184.22, 223.16", \
            "147.30, 148.52, 150.95, 155.82, 165.55, 185.02, 223.96", \
            "148.90, 150.12, 152.55, 157.42, 167.15, 186.62, 225.56", \
            "152.10, 153.32, 155.75, 160.62, 170.35, 189.82, 228.76", \
            "158.50, 159.72, 162.15, 167.02, 176.75, 196.22, 235.16", \
            "171.30, 172.52, 174.95, 179.82, 189.55, 209.02, 247.96" \
          );
        }
        rise_transition (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "14.23, 16.67, 21.53, 31.27, 50.74, 89.68, 167.55", \
            "14.33, 16.77, 21.63, 31.37, 50.84, 89.78, 167.65", \
            "14.53, 16.97, 21.83, 31.57, 51.04, 89.98, 167.85", \
            "14.93, 17.37, 22.23, 31.97, 51.44, 90.38, 168.25", \
            "15.73, 18.17, 23.03, 32.77, 52.24, 91.18, 169.05", \
            "17.33, 19.77, 24.63, 34.37, 53.84, 92.78, 170.65", \
            "20.53, 22.97, 27.83, 37.57, 57.04, 95.98, 173.85" \
          );
        }
        fall_transition (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "12.28, 14.72, 19.58, 29.32, 48.79, 87.73, 165.60", \
            "12.38, 14.82, 19.68, 29.42, 48.89, 87.83, 165.70", \
            "12.58, 15.02, 19.88, 29.62, 49.09, 88.03, 165.90", \
            "12.98, 15.42, 20.28, 30.02, 49.49, 88.43, 166.30", \
            "13.78, 16.22, 21.08, 30.82, 50.29, 89.23, 167.10", \
            "15.38, 17.82, 22.68, 32.42, 51.89, 90.83, 168.70", \
            "18.58, 21.02, 25.88, 35.62, 55.09, 94.03, 171.90" \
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
            "150.00, 151.22, 153.65, 158.52, 168.25, 187.72, 226.66", \
            "150.40, 151.62, 154.05, 158.92, 168.65, 188.12, 227.06", \
            "151.20, 152.42, 154.85, 159.72, 169.45, 188.92, 227.86", \
            "152.80, 154.02, 156.45, 161.32, 171.05, 190.52, 229.46", \
            "156.00, 157.22, 159.65, 164.52, 174.25, 193.72, 232.66", \
            "162.40, 163.62, 166.05, 170.92, 180.65, 200.12, 239.06", \
            "175.20, 176.42, 178.85, 183.72, 193.45, 212.92, 251.86" \
          );
        }
        cell_fall (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "146.10, 147.32, 149.75, 154.62, 164.35, 183.82, 222.76", \
            "146.50, 147.72, 150.15, 155.02, 164.75, 184.22, 223.16", \
            "147.30, 148.52, 150.95, 155.82, 165.55, 185.02, 223.96", \
            "148.90, 150.12, 152.55, 157.42, 167.15, 186.62, 225.56", \
            "152.10, 153.32, 155.75, 160.62, 170.35, 189.82, 228.76", \
            "158.50, 159.72, 162.15, 167.02, 176.75, 196.22, 235.16", \
            "171.30, 172.52, 174.95, 179.82, 189.55, 209.02, 247.96" \
          );
        }
        rise_transition (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "14.23, 16.67, 21.53, 31.27, 50.74, 89.68, 167.55", \
            "14.33, 16.77, 21.63, 31.37, 50.84, 89.78, 167.65", \
            "14.53, 16.97, 21.83, 31.57, 51.04, 89.98, 167.85", \
            "14.93, 17.37, 22.23, 31.97, 51.44, 90.38, 168.25", \
            "15.73, 18.17, 23.03, 32.77, 52.24, 91.18, 169.05", \
            "17.33, 19.77, 24.63, 34.37, 53.84, 92.78, 170.65", \
            "20.53, 22.97, 27.83, 37.57, 57.04, 95.98, 173.85" \
          );
        }
        fall_transition (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "12.28, 14.72, 19.58, 29.32, 48.79, 87.73, 165.60", \
            "12.38, 14.82, 19.68, 29.42, 48.89, 87.83, 165.70", \
            "12.58, 15.02, 19.88, 29.62, 49.09, 88.03, 165.90", \
            "12.98, 15.42, 20.28, 30.02, 49.49, 88.43, 166.30", \
            "13.78, 16.22, 21.08, 30.82, 50.29, 89.23, 167.10", \
            "15.38, 17.82, 22.68, 32.42, 51.89, 90.83, 168.70", \
            "18.58, 21.02, 25.88, 35.62, 55.09, 94.03, 171.90" \
          );
        }
      }
    }
  }
}
