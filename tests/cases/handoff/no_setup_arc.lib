library (ack_bank_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";

  cell ("ack_bank") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("0.00000");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("0.00000");
        }
      }
    }
    pin("up_valid") {
      direction : input;
      capacitance : 0.9291;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-44.17209");
        }
      }
    }
  }
}
