/* Core PLL, FF corner */

library (core_pll_ff) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDDPLL, 0.77);
  voltage_map (VSS, 0);
  default_fanout_load : 1;
  default_max_transition : 320;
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
  type (divider_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 7;
    bit_from : 6;
    bit_to : 0;
    downto : true;
  }
  cell (core_pll) {
    area : 1600;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;
    pg_pin (VDDPLL) {
      pg_type : primary_power;
      voltage_name : VDDPLL;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : VSS;
    }
    pin (ref_clk) {
      direction : input;
      clock : true;
      capacitance : 1.2;
      max_transition : 320;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
    }
    pin (enable) {
      direction : input;
      capacitance : 0.6;
      max_transition : 320;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("120.0");
        }
        fall_constraint (scalar) {
          values ("120.0");
        }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("40.0");
        }
        fall_constraint (scalar) {
          values ("40.0");
        }
      }
    }
    pin (reset) {
      direction : input;
      capacitance : 0.6;
      max_transition : 320;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("120.0");
        }
        fall_constraint (scalar) {
          values ("120.0");
        }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("40.0");
        }
        fall_constraint (scalar) {
          values ("40.0");
        }
      }
    }
    pin (bypass) {
      direction : input;
      capacitance : 0.6;
      max_transition : 320;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("120.0");
        }
        fall_constraint (scalar) {
          values ("120.0");
        }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("40.0");
        }
        fall_constraint (scalar) {
          values ("40.0");
        }
      }
    }
    bus (divider) {
      bus_type : divider_bus;
      direction : input;
      capacitance : 0.6;
      max_transition : 320;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("120.0");
        }
        fall_constraint (scalar) {
          values ("120.0");
        }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("40.0");
        }
        fall_constraint (scalar) {
          values ("40.0");
        }
      }
    }
    /* Lock rises asynchronously, so it has no arc from ref_clk. It falls at once
       when enable falls or reset rises, and those arcs make it a start point. */
    pin (lock) {
      direction : output;
      max_capacitance : 15;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
      timing () {
        related_pin : "enable";
        timing_type : combinational;
        timing_sense : positive_unate;
        cell_rise (scalar) {
          values ("110");
        }
        cell_fall (scalar) {
          values ("110");
        }
        rise_transition (scalar) {
          values ("25");
        }
        fall_transition (scalar) {
          values ("25");
        }
      }
      timing () {
        related_pin : "reset";
        timing_type : combinational;
        timing_sense : negative_unate;
        cell_rise (scalar) {
          values ("110");
        }
        cell_fall (scalar) {
          values ("110");
        }
        rise_transition (scalar) {
          values ("25");
        }
        fall_transition (scalar) {
          values ("25");
        }
      }
    }
    /* Clock source, created on this pin by the constraints */
    pin (clk_out) {
      direction : output;
      max_capacitance : 15;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
    }
  }
}
