library (cde_lane) {
  cell ("cde_lane") {
    area : 26857.0;
  }
}
