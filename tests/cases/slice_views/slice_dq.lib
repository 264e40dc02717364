/* slice_dq with tx turned into an output, which the slice views check must reject */
library (slice_dq) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1, ff);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1;
  nom_voltage : 0.63;
  nom_temperature : 100;
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    voltage : 0.63;
    temperature : 100;
  }
  default_operating_conditions : PVT_0P63V_100C;
  type (bus8) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }
  type (bus10) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }
  cell (slice_dq) {
    area : 291.840;
    dont_use : true;
    dont_touch : true;
    interface_timing : true;
    pin (rclk) {
      direction : input;
      clock : true;
      capacitance : 2.0;
    }
    bus (rx) {
      bus_type : bus8;
      direction : output;
      max_capacitance : 30.0;
      timing () {
        related_pin : "rclk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("450"); }
        cell_fall (scalar) { values ("450"); }
        rise_transition (scalar) { values ("30"); }
        fall_transition (scalar) { values ("30"); }
      }
    }
    pin (phy_clk) {
      direction : input;
      clock : true;
      capacitance : 2.0;
    }
    bus (tx) {
      bus_type : bus8;
      direction : output;
      capacitance : 1.0;
      timing () {
        related_pin : "phy_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("400"); }
        fall_constraint (scalar) { values ("400"); }
      }
      timing () {
        related_pin : "phy_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("-20"); }
        fall_constraint (scalar) { values ("-20"); }
      }
    }
    bus (dly_rd) {
      bus_type : bus10;
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "phy_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("400"); }
        fall_constraint (scalar) { values ("400"); }
      }
      timing () {
        related_pin : "phy_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("-20"); }
        fall_constraint (scalar) { values ("-20"); }
      }
    }
    bus (dly_wr) {
      bus_type : bus10;
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "phy_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("400"); }
        fall_constraint (scalar) { values ("400"); }
      }
      timing () {
        related_pin : "phy_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("-20"); }
        fall_constraint (scalar) { values ("-20"); }
      }
    }
  }
}
