library (havelock_tdr_tt) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1,fF);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : 1pW;
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 0.7;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  cell (havelock_tdr) {
    area : 80.0;
    pin(clk) {
      direction : input;
      clock : true;
      capacitance : 2.0;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(scalar) { values("100"); }
        fall_constraint(scalar) { values("100"); }
      }
    }
    pin(scan_en) {
      direction : input;
      capacitance : 1.0;
    }
    pin(din) {
      direction : input;
      capacitance : 1.5;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("30"); }
        fall_constraint(scalar) { values("30"); }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("12"); }
        fall_constraint(scalar) { values("12"); }
      }
    }
    pin(dout) {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("150"); }
        cell_fall(scalar) { values("150"); }
        rise_transition(scalar) { values("20"); }
        fall_transition(scalar) { values("20"); }
      }
    }
  }
}
