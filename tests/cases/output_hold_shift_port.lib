/* Partition model for the shift-mode output hold check */
/* The cluster outputs launch 60 ps after the clock pin, well before the
   top's registers are clocked, so they meet hold only against the pin. The
   chain output launches late enough to meet hold against the mean arrival. */

library (output_hold_shift_port) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  capacitive_load_unit (1, ff);
  nom_process : 1;
  nom_voltage : 0.7;
  nom_temperature : 25;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;

  cell (wl_port) {
    area : 100;
    pin (clk_port) {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin (scan_in) {
      direction : input;
      capacitance : 1.0;
    }
    pin (ev_data) {
      direction : input;
      capacitance : 1.0;
    }
    pin (scan_out) {
      direction : output;
      timing () {
        related_pin : "clk_port";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("450"); }
        cell_fall (scalar) { values ("450"); }
        rise_transition (scalar) { values ("20"); }
        fall_transition (scalar) { values ("20"); }
      }
    }
    pin (rp_push) {
      direction : output;
      timing () {
        related_pin : "clk_port";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("60"); }
        cell_fall (scalar) { values ("60"); }
        rise_transition (scalar) { values ("20"); }
        fall_transition (scalar) { values ("20"); }
      }
    }
    pin (throttle) {
      direction : output;
      timing () {
        related_pin : "clk_port";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("60"); }
        cell_fall (scalar) { values ("60"); }
        rise_transition (scalar) { values ("20"); }
        fall_transition (scalar) { values ("20"); }
      }
    }
    pin (lg_port_ready) {
      direction : output;
      timing () {
        related_pin : "clk_port";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("60"); }
        cell_fall (scalar) { values ("60"); }
        rise_transition (scalar) { values ("20"); }
        fall_transition (scalar) { values ("20"); }
      }
    }
  }
}
