library (llc_subbank) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);

  type ("scan_in") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("scan_out") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("llc_subbank") {
    interface_timing : true;
    pin ("clk") {
      direction : input;
      clock : true;
      capacitance : 2.10;
    }
    pin ("rst_n") {
      direction : input;
      capacitance : 0.62;
    }
    pin ("scan_en") {
      direction : input;
      capacitance : 0.62;
    }
    bus ("scan_in") {
      bus_type : scan_in;
      direction : input;
      capacitance : 0.58;
    }
    bus ("scan_out") {
      bus_type : scan_out;
      direction : output;
    }
  }
}
