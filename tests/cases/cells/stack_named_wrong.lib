/* ----------------------------------------------------------------------
   stack_named_wrong.lib   Four-input NAND with a two-input function
   ---------------------------------------------------------------------- */

library (stack_named_wrong) {
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  cell (NAND2xp5_ASAP7_75t_R) {
    area : 0.087;
    pin (A) { direction : input; capacitance : 0.5; }
    pin (B) { direction : input; capacitance : 0.5; }
    pin (Y) { direction : output; function : "(!A) + (!B)"; }
  }
  cell (NAND4xp75_ASAP7_75t_R) {
    area : 0.262;
    pin (A) { direction : input; capacitance : 0.5; }
    pin (B) { direction : input; capacitance : 0.5; }
    pin (C) { direction : input; capacitance : 0.5; }
    pin (D) { direction : input; capacitance : 0.5; }
    pin (Y) { direction : output; function : "(!A) + (!B)"; }
  }
}
