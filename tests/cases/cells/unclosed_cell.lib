/* ----------------------------------------------------------------------
   unclosed_cell.lib   Cell group cut off before its closing brace
   ---------------------------------------------------------------------- */

library (unclosed_cell) {
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  cell (INVx1_ASAP7_75t_R) {
    area : 0.044;
    pin (A) { direction : input; capacitance : 0.6; }
    pin (Y) { direction : output; function : "(!A)"; }
  }
  cell (NOR2xp67_ASAP7_75t_R) {
    area : 0.131;
    pin (A) { direction : input; capacitance : 0.9; }
    pin (B) { direction : input; capacitance : 0.9; }
    pin (Y) { direction : output; function : "(!A * !B)";
