/* ----------------------------------------------------------------------
   bad_function.lib   Cell whose output function is cut off
   ---------------------------------------------------------------------- */

library (bad_function) {
  time_unit : "1ps";
  cell (ECONOR2x1) {
    area : 0.131;
    pin (A) { direction : input; capacitance : 0.9; }
    pin (B) { direction : input; capacitance : 0.9; }
    pin (Y) { direction : output; function : "(!A * !B"; }
  }
}
