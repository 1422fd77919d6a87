library (uop_cache_ff) {
  time_unit : "1ps";
  nom_process : 1.0;
  nom_temperature : 0.0;
  nom_voltage : 0.77;
  cell ("uop_cache") {
    area : 46166.0;
  }
}
