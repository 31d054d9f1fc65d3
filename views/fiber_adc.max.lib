/* Fiber ADC loopback source, black-box timing for SS and FF, latest data change */
/* rx_data changes between 200 ps and 741 ps after the rising edge of rx_clk, the window that the
   block is closed against. Read this library with -max and fiber_adc.min.lib with -min. */
library (fiber_adc_max) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1,fF);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.0;
  nom_process : 1.0;
  nom_voltage : 0.7;
  nom_temperature : 25.0;

  type (word32) {
    base_type : array;
    data_type : bit;
    bit_width : 32;
    bit_from : 31;
    bit_to : 0;
  }

  cell (fiber_adc) {
    is_macro_cell : true;
    dont_use : true;
    dont_touch : true;

    pin (rx_clk) {
      direction : output;
    }
    bus (rx_data) {
      bus_type : word32;
      direction : output;
      timing () {
        related_pin : "rx_clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("741.0"); }
        cell_fall (scalar) { values ("741.0"); }
        rise_transition (scalar) { values ("0.0"); }
        fall_transition (scalar) { values ("0.0"); }
      }
    }
  }
}
