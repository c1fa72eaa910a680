library (etamine_sld_typ) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  leakage_power_unit : 1pW;
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1v";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 1.2;
  voltage_map (VSS, 0.0);
  voltage_map (VDD, 1.2);
  type ("data_in") {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }
  cell ("etamine_sld") {
    area : 240000.000;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0100;
    }
    bus("data_in") {
      bus_type : data_in;
      direction : input;
      capacitance : 0.0020;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.2000");
        }
        fall_constraint(scalar) {
          values("0.2000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("0.1000");
        }
        fall_constraint(scalar) {
          values("0.1000");
        }
      }
    }
    pin("data_out") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("1.0000");
        }
        cell_fall(scalar) {
          values("1.0000");
        }
        rise_transition(scalar) {
          values("0.1000");
        }
        fall_transition(scalar) {
          values("0.1000");
        }
      }
    }
    pin("scan_out") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("1.0000");
        }
        cell_fall(scalar) {
          values("1.0000");
        }
        rise_transition(scalar) {
          values("0.1000");
        }
        fall_transition(scalar) {
          values("0.1000");
        }
      }
    }
  }
}
