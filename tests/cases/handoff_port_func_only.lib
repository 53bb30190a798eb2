library (rtr_port) {
  time_unit : "1ns";
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;
  cell ("rtr_port") {
    pin("clk_core") {
      direction : input;
      clock : true;
    }
    pin("xp_req[0]") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
      }
    }
  }
}
