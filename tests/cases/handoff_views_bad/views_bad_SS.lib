/* Faulty view for the read-back: data_out is an input */
library (views_bad_SS) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  voltage_map("VDD", 0.63);
  voltage_map("VSS", 0.00);
  type (data_in_type) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("views_bad") {
    area : 200;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    bus("data_in") {
      bus_type : data_in_type;
      direction : input;
      capacitance : 1.0;
    }
    pin("data_out") {
      direction : input;
      capacitance : 1.0;
    }
  }
}
