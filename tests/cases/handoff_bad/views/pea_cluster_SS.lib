library (pea_cluster_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.7;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  cell ("pea_cluster") {
    area : 100;
    interface_timing : true;
    pin ("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin ("d") {
      direction : input;
      capacitance : 0.5;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("22");
        }
        fall_constraint (scalar) {
          values ("22");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("6");
        }
        fall_constraint (scalar) {
          values ("6");
        }
      }
    }
    pin ("q") {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("160");
        }
        cell_fall (scalar) {
          values ("160");
        }
        rise_transition (scalar) {
          values ("20");
        }
        fall_transition (scalar) {
          values ("20");
        }
      }
    }
  }
}
