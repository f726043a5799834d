library (colesberg_chip_typ_1p20V_25C) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  type ("ing_data") {
    base_type : array;
    data_type : bit;
    bit_width : 32;
    bit_from : 31;
    bit_to : 0;
  }
  cell ("colesberg_chip") {
    pin("lclk") {
      direction : input;
      clock : true;
    }
    pin("ing_fp") {
      direction : input;
      timing() {
        related_pin : "lclk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("1.0");
        }
        fall_constraint(scalar) {
          values("1.0");
        }
      }
    }
    bus("ing_data") {
      bus_type : ing_data;
      direction : input;
    }
  }
}
