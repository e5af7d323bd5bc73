/* On-die temperature and supply sensor, TT corner.
   Clock-to-code and setup are the SS figures (650 ps, 120 ps) scaled by the
   kit's own SS-to-TT buffer delay ratio (0.7). Hold (40 ps) and the
   earliest code change (0 ps) are kept at every corner, since there is no
   data to relax them.
   The late and early arcs of each code carry complementary conditions only
   so that the timer keeps both, one for setup and one for hold. The real
   codes do not depend on enable in this way. */
library (ondie_sensor_TT) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, ff);
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.7;
  voltage_map (VDD_SNS, 0.7);
  voltage_map (VSS, 0);
  operating_conditions (PVT_TT) {
    process : 1;
    temperature : 25;
    voltage : 0.7;
  }
  default_operating_conditions : PVT_TT;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
  lu_table_template (load_template) {
    variable_1 : total_output_net_capacitance;
    index_1 ("1, 4, 16, 64");
  }
  type (code_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }
  cell (ondie_sensor) {
    area : 432;
    is_macro_cell : true;
    dont_use : true;
    dont_touch : true;
    interface_timing : true;
    /* 2 mA from the 0.7 V sensor supply */
    /* The 1.4 mW draw is booked per instance by the analysis settings, so the view carries none. */
    cell_leakage_power : 0;
    pg_pin (VDD_SNS) {
      voltage_name : VDD_SNS;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 15;
      max_transition : 320;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
    }
    pin (enable) {
      direction : input;
      capacitance : 15;
      max_transition : 320;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("84");
        }
        fall_constraint (scalar) {
          values ("84");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("40");
        }
        fall_constraint (scalar) {
          values ("40");
        }
      }
    }
    pin (start) {
      direction : input;
      capacitance : 15;
      max_transition : 320;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("84");
        }
        fall_constraint (scalar) {
          values ("84");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("40");
        }
        fall_constraint (scalar) {
          values ("40");
        }
      }
    }
    bus (temp_code) {
      bus_type : code_bus;
      direction : output;
      max_capacitance : 64;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      /* latest change of the code after the clock edge */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        when : "enable";
        cell_rise (load_template) {
          values ("455, 455, 455, 455");
        }
        cell_fall (load_template) {
          values ("455, 455, 455, 455");
        }
        rise_transition (load_template) {
          values ("12, 20, 45, 140");
        }
        fall_transition (load_template) {
          values ("12, 20, 45, 140");
        }
      }
      /* earliest change, at the clock edge itself */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        when : "!enable";
        cell_rise (load_template) {
          values ("0, 0, 0, 0");
        }
        cell_fall (load_template) {
          values ("0, 0, 0, 0");
        }
        rise_transition (load_template) {
          values ("12, 20, 45, 140");
        }
        fall_transition (load_template) {
          values ("12, 20, 45, 140");
        }
      }
    }
    bus (supply_code) {
      bus_type : code_bus;
      direction : output;
      max_capacitance : 64;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      /* latest change of the code after the clock edge */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        when : "enable";
        cell_rise (load_template) {
          values ("455, 455, 455, 455");
        }
        cell_fall (load_template) {
          values ("455, 455, 455, 455");
        }
        rise_transition (load_template) {
          values ("12, 20, 45, 140");
        }
        fall_transition (load_template) {
          values ("12, 20, 45, 140");
        }
      }
      /* earliest change, at the clock edge itself */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        when : "!enable";
        cell_rise (load_template) {
          values ("0, 0, 0, 0");
        }
        cell_fall (load_template) {
          values ("0, 0, 0, 0");
        }
        rise_transition (load_template) {
          values ("12, 20, 45, 140");
        }
        fall_transition (load_template) {
          values ("12, 20, 45, 140");
        }
      }
    }
  }
}
