library (mc_pll_slow_1p08V_125C) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pf);
  current_unit : "1uA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_lower_threshold_pct_fall : 20;
  slew_lower_threshold_pct_rise : 20;
  slew_upper_threshold_pct_fall : 80;
  slew_upper_threshold_pct_rise : 80;
  slew_derate_from_library : 1;
  default_max_transition : 1.0;
  default_fanout_load : 1;
  nom_process : 1;
  nom_temperature : 125;
  nom_voltage : 1.08;
  operating_conditions (mc_pll_slow_1p08V_125C) {
    process : 1;
    temperature : 125;
    voltage : 1.08;
  }
  default_operating_conditions : mc_pll_slow_1p08V_125C;
  voltage_map (VDDA, 1.08);
  voltage_map (VSSA, 0);
  type (bus5) { base_type : array; data_type : bit; bit_width : 5; bit_from : 4; bit_to : 0; downto : true; }
  type (bus8) { base_type : array; data_type : bit; bit_width : 8; bit_from : 7; bit_to : 0; downto : true; }
  type (bus3) { base_type : array; data_type : bit; bit_width : 3; bit_from : 2; bit_to : 0; downto : true; }
  cell (mc_pll) {
    area : 27000;
    dont_touch : true;
    dont_use : true;
    is_macro_cell : true;
    cell_leakage_power : 0;
    pg_pin (VDDA) { voltage_name : VDDA; pg_type : primary_power; }
    pg_pin (VSSA) { voltage_name : VSSA; pg_type : primary_ground; }
    pin (REF) {
      direction : input;
      clock : true;
      capacitance : 0.004;
      max_transition : 0.5;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }
    pin (EN) {
      direction : input;
      capacitance : 0.003;
      max_transition : 1.0;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
      timing () {
        related_pin : "REF";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0.300"); }
        fall_constraint (scalar) { values ("0.300"); }
      }
      timing () {
        related_pin : "REF";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.100"); }
        fall_constraint (scalar) { values ("0.100"); }
      }
    }
    bus (DIVR) {
      bus_type : bus5;
      direction : input;
      capacitance : 0.003;
      max_transition : 1.0;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
      timing () {
        related_pin : "REF";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0.300"); }
        fall_constraint (scalar) { values ("0.300"); }
      }
      timing () {
        related_pin : "REF";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.100"); }
        fall_constraint (scalar) { values ("0.100"); }
      }
    }
    bus (DIVF) {
      bus_type : bus8;
      direction : input;
      capacitance : 0.003;
      max_transition : 1.0;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
      timing () {
        related_pin : "REF";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0.300"); }
        fall_constraint (scalar) { values ("0.300"); }
      }
      timing () {
        related_pin : "REF";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.100"); }
        fall_constraint (scalar) { values ("0.100"); }
      }
    }
    bus (DIVQ) {
      bus_type : bus3;
      direction : input;
      capacitance : 0.003;
      max_transition : 1.0;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
      timing () {
        related_pin : "REF";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0.300"); }
        fall_constraint (scalar) { values ("0.300"); }
      }
      timing () {
        related_pin : "REF";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.100"); }
        fall_constraint (scalar) { values ("0.100"); }
      }
    }
    pin (CLKOUT) {
      direction : output;
      max_capacitance : 0.1;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }
    pin (LOCK) {
      direction : output;
      max_capacitance : 0.1;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
      timing () {
        related_pin : "REF";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("1.200"); }
        cell_fall (scalar) { values ("1.200"); }
        rise_transition (scalar) { values ("0.300"); }
        fall_transition (scalar) { values ("0.300"); }
      }
    }
  }
}
