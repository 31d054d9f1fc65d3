/* Fiber DAC lane receiver, black-box timing for SS and FF */
/* Each lane must hold still from 430.5 ps before to 430.5 ps after the falling edge of its group's
   forwarded clock at the DAC pins. The block switches its lanes within 40 ps of the rising edge,
   which leaves that window around a falling edge half a period later. The pin capacitance is the
   10 fF load that the block is closed against. */
library (fiber_dac) {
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

  cell (fiber_dac) {
    is_macro_cell : true;
    dont_use : true;
    dont_touch : true;

    pin (tx_fclk0) {
      direction : input;
      clock : true;
      capacitance : 10.0;
    }
    bus (tx0_data) {
      bus_type : word32;
      direction : input;
      capacitance : 10.0;
      timing () {
        related_pin : "tx_fclk0";
        timing_type : setup_falling;
        rise_constraint (scalar) { values ("430.5"); }
        fall_constraint (scalar) { values ("430.5"); }
      }
      timing () {
        related_pin : "tx_fclk0";
        timing_type : hold_falling;
        rise_constraint (scalar) { values ("430.5"); }
        fall_constraint (scalar) { values ("430.5"); }
      }
    }
    pin (tx0_frame) {
      direction : input;
      capacitance : 10.0;
      timing () {
        related_pin : "tx_fclk0";
        timing_type : setup_falling;
        rise_constraint (scalar) { values ("430.5"); }
        fall_constraint (scalar) { values ("430.5"); }
      }
      timing () {
        related_pin : "tx_fclk0";
        timing_type : hold_falling;
        rise_constraint (scalar) { values ("430.5"); }
        fall_constraint (scalar) { values ("430.5"); }
      }
    }

    pin (tx_fclk1) {
      direction : input;
      clock : true;
      capacitance : 10.0;
    }
    bus (tx1_data) {
      bus_type : word32;
      direction : input;
      capacitance : 10.0;
      timing () {
        related_pin : "tx_fclk1";
        timing_type : setup_falling;
        rise_constraint (scalar) { values ("430.5"); }
        fall_constraint (scalar) { values ("430.5"); }
      }
      timing () {
        related_pin : "tx_fclk1";
        timing_type : hold_falling;
        rise_constraint (scalar) { values ("430.5"); }
        fall_constraint (scalar) { values ("430.5"); }
      }
    }
    pin (tx1_frame) {
      direction : input;
      capacitance : 10.0;
      timing () {
        related_pin : "tx_fclk1";
        timing_type : setup_falling;
        rise_constraint (scalar) { values ("430.5"); }
        fall_constraint (scalar) { values ("430.5"); }
      }
      timing () {
        related_pin : "tx_fclk1";
        timing_type : hold_falling;
        rise_constraint (scalar) { values ("430.5"); }
        fall_constraint (scalar) { values ("430.5"); }
      }
    }
  }
}
