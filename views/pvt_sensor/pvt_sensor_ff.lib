/* PVT sensor, FF 0.77 V 0 C */
library (pvt_sensor_ff) {
  technology (cmos);
  delay_model : table_lookup;
  revision : "1.0";
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1uW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, ff);
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  voltage_map (VDDS, 0.77);
  voltage_map (VSS, 0);
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;
  default_max_transition : 320;
  default_fanout_load : 1;
  default_cell_leakage_power : 0;
  default_input_pin_cap : 0;
  default_output_pin_cap : 0;
  default_inout_pin_cap : 0;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
  lu_table_template (pvt_sensor_delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 320");
    index_2 ("1, 20");
  }
  lu_table_template (pvt_sensor_slew) {
    variable_1 : total_output_net_capacitance;
    index_1 ("1, 20");
  }
  lu_table_template (pvt_sensor_constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("5, 320");
    index_2 ("5, 320");
  }
  power_lut_template (pvt_sensor_energy) {
    variable_1 : input_transition_time;
    index_1 ("5, 320");
  }
  type (pvt_sensor_trim) {
    base_type : array;
    data_type : bit;
    bit_width : 6;
    bit_from : 5;
    bit_to : 0;
    downto : true;
  }
  type (pvt_sensor_temp_code) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }
  type (pvt_sensor_volt_code) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }

  cell (pvt_sensor) {
    area : 140;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;
    cell_leakage_power : 750;
    leakage_power () {
      related_pg_pin : VDDS;
      value : 750;
    }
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
      capacitance : 1.0;
    related_power_pin : VDDS;
    related_ground_pin : VSS;
      internal_power () {
        related_pg_pin : VDDS;
        rise_power (pvt_sensor_energy) {
          index_1 ("5, 320");
          values ("125, 125");
        }
        fall_power (pvt_sensor_energy) {
          index_1 ("5, 320");
          values ("125, 125");
        }
      }
    }

    pin (en) {
      direction : input;
      capacitance : 1.0;
    related_power_pin : VDDS;
    related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (pvt_sensor_constraint) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("80, 80", "80, 80");
        }
        fall_constraint (pvt_sensor_constraint) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("80, 80", "80, 80");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (pvt_sensor_constraint) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("30, 30", "30, 30");
        }
        fall_constraint (pvt_sensor_constraint) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("30, 30", "30, 30");
        }
      }
    }

    bus (trim) {
      bus_type : pvt_sensor_trim;
      direction : input;
      capacitance : 1.0;
    related_power_pin : VDDS;
    related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (pvt_sensor_constraint) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("80, 80", "80, 80");
        }
        fall_constraint (pvt_sensor_constraint) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("80, 80", "80, 80");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (pvt_sensor_constraint) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("30, 30", "30, 30");
        }
        fall_constraint (pvt_sensor_constraint) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("30, 30", "30, 30");
        }
      }
    }

    bus (temp_code) {
      bus_type : pvt_sensor_temp_code;
      direction : output;
      max_capacitance : 20;
    related_power_pin : VDDS;
    related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (pvt_sensor_delay) {
          index_1 ("5, 320");
          index_2 ("1, 20");
          values ("150, 150", "150, 150");
        }
        cell_fall (pvt_sensor_delay) {
          index_1 ("5, 320");
          index_2 ("1, 20");
          values ("150, 150", "150, 150");
        }
        rise_transition (pvt_sensor_slew) {
          index_1 ("1, 20");
          values ("10, 48");
        }
        fall_transition (pvt_sensor_slew) {
          index_1 ("1, 20");
          values ("10, 48");
        }
      }
    }

    bus (volt_code) {
      bus_type : pvt_sensor_volt_code;
      direction : output;
      max_capacitance : 20;
    related_power_pin : VDDS;
    related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (pvt_sensor_delay) {
          index_1 ("5, 320");
          index_2 ("1, 20");
          values ("150, 150", "150, 150");
        }
        cell_fall (pvt_sensor_delay) {
          index_1 ("5, 320");
          index_2 ("1, 20");
          values ("150, 150", "150, 150");
        }
        rise_transition (pvt_sensor_slew) {
          index_1 ("1, 20");
          values ("10, 48");
        }
        fall_transition (pvt_sensor_slew) {
          index_1 ("1, 20");
          values ("10, 48");
        }
      }
    }

    pin (code_valid) {
      direction : output;
      max_capacitance : 20;
    related_power_pin : VDDS;
    related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (pvt_sensor_delay) {
          index_1 ("5, 320");
          index_2 ("1, 20");
          values ("150, 150", "150, 150");
        }
        cell_fall (pvt_sensor_delay) {
          index_1 ("5, 320");
          index_2 ("1, 20");
          values ("150, 150", "150, 150");
        }
        rise_transition (pvt_sensor_slew) {
          index_1 ("1, 20");
          values ("10, 48");
        }
        fall_transition (pvt_sensor_slew) {
          index_1 ("1, 20");
          values ("10, 48");
        }
      }
    }

    pin (alarm) {
      direction : output;
      max_capacitance : 20;
    related_power_pin : VDDS;
    related_ground_pin : VSS;
    }
  }
}
