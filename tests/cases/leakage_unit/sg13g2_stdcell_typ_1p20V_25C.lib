/* The leakage unit is given as an energy (1pJ), so no leakage figure of this library can be read as a power */
library (sg13g2_stdcell_typ_1p20V_25C) {
  delay_model : table_lookup;
  voltage_unit : "1V";
  leakage_power_unit : "1pJ";
  default_cell_leakage_power : 0;
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 1.2;
  cell (sg13g2_inv_1) {
    area : 5.4432;
    cell_leakage_power : 61.9;
    leakage_power () {
      value : 81.5;
      when : "A&!Y";
    }
    leakage_power () {
      value : 42.3;
      when : "!A&Y";
    }
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "!A";
    }
  }
}
