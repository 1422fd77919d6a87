library (uop_cache_tt) {
  time_unit : "1ps";
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  cell ("uop_cache") {
    area : 46166.0;
  }
}
