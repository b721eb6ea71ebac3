library(mini_macros) {
  /* only the pins that the breakdown reads */
  time_unit : "1ns";
  type(rd_out_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type(din_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell(fakeram7_64x256) {
    area : 120.0;
    is_macro_cell : true;
    pin(clk) {
      direction : input;
      clock : true;
      internal_power() {
        rise_power(scalar) { values ("2.0"); }
        fall_power(scalar) { values ("2.0"); }
      }
    }
    pin(ce_in) {
      direction : input;
    }
    bus(rd_out) {
      bus_type : rd_out_bus;
      direction : output;
    }
  }
  cell ("mini_part") {
    is_macro_cell : true;
    pin("clk_link") {
      direction : input;
      clock : true;
    }
    bus("din") {
      bus_type : din_bus;
      direction : input;
      pin("din[1]") {
        direction : input;
      }
      pin("din[0]") {
        direction : input;
      }
    }
    pin("dout") {
      direction : output;
      timing() {
        related_pin : "clk_link";
        timing_type : rising_edge;
      }
    }
    pin("clk_slc_out") {
      direction : output;
      clock : true;
    }
  }
}
