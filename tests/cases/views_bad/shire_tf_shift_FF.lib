/* ==================================================================== */
/* shire_tf_shift_FF.lib                                                */
/* Fast shift-mode timing model with planted faults                     */
/* ==================================================================== */

/* Faults: the library takes the fast functional model's name, the      */
/* insertion is that of the ungated registers alone, as when the clock  */
/* stops at the gates held open by scan_en, and the clock-to-output is  */
/* the slow model's. The cell holds only the clock and one output.      */

library (shire_tf_bad_FF) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  nom_process : 1.0;
  nom_temperature : 0.0;
  nom_voltage : 0.77;
  voltage_map("VDD", 0.77);
  voltage_map("VSS", 0.00);

  cell (shire_tf) {
    area : 28665.0;
    is_macro_cell : true;
    pg_pin (VDD) {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin (tex_clk) {
      direction : input;
      clock : true;
      capacitance : 7.2;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (scalar) { values ("70.0"); }
        cell_fall (scalar) { values ("74.0"); }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (scalar) { values ("105.0"); }
        cell_fall (scalar) { values ("111.0"); }
      }
    }
    pin (req_ready) {
      direction : output;
      timing () {
        related_pin : "tex_clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("443.0"); }
        cell_fall (scalar) { values ("447.0"); }
        rise_transition (scalar) { values ("15.0"); }
        fall_transition (scalar) { values ("14.0"); }
      }
    }
  }
}
