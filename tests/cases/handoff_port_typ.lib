library (rtr_port) {
  time_unit : "1ns";
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 1.20;
  cell ("rtr_port") {
    pin("clk_core") {
      direction : input;
      clock : true;
    }
    pin("scan_clk") {
      direction : input;
      clock : true;
    }
    pin("xp_req[0]") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
      }
      timing() {
        related_pin : "scan_clk";
        timing_type : rising_edge;
      }
    }
  }
}
