/* A partition view cut to one port of each group, with the chain outputs left out */
library (ric_part_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  capacitive_load_unit (1,pF);
  pulling_resistance_unit : "1kohm";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;

  cell (ric_part) {
    area : 2649792.5;
    is_macro_cell : true;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.0247;
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (scalar) { values ("1.40"); }
        cell_fall (scalar) { values ("1.38"); }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (scalar) { values ("1.05"); }
        cell_fall (scalar) { values ("1.04"); }
      }
    }
    pin (rst_n) {
      direction : input;
      capacitance : 0.004;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0.20"); }
        fall_constraint (scalar) { values ("0.22"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.12"); }
        fall_constraint (scalar) { values ("0.13"); }
      }
    }
    pin (scan_en) {
      direction : input;
      capacitance : 0.004;
    }
    pin (sp_in_valid) {
      direction : input;
      capacitance : 0.004;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0.70"); }
        fall_constraint (scalar) { values ("0.72"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.05"); }
        fall_constraint (scalar) { values ("0.06"); }
      }
    }
    pin (ch_in_valid) {
      direction : input;
      capacitance : 0.004;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0.17"); }
        fall_constraint (scalar) { values ("0.19"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.14"); }
        fall_constraint (scalar) { values ("0.15"); }
      }
    }
    pin (scan_in[0]) {
      direction : input;
      capacitance : 0.004;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("-0.62"); }
        fall_constraint (scalar) { values ("-0.60"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.30"); }
        fall_constraint (scalar) { values ("0.31"); }
      }
    }
    pin (sp_out_valid) {
      direction : output;
      capacitance : 0.0008;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("2.30"); }
        rise_transition (scalar) { values ("0.25"); }
        cell_fall (scalar) { values ("2.20"); }
        fall_transition (scalar) { values ("0.21"); }
      }
    }
    pin (scan_out[0]) {
      direction : output;
      capacitance : 0.0008;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("2.60"); }
        rise_transition (scalar) { values ("0.25"); }
        cell_fall (scalar) { values ("2.50"); }
        fall_transition (scalar) { values ("0.21"); }
      }
    }
  }
}
