/* ==================================================================== */
/* shire_tf_shift_SS.lib                                                */
/* Slow shift-mode timing model with a planted fault                    */
/* ==================================================================== */

/* Fault: scan_en has no setup or hold arc, as in a model written with  */
/* scan_en held by case analysis.                                       */

library (shire_tf_bad_shift_SS) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  voltage_map("VDD", 0.63);
  voltage_map("VSS", 0.00);

  type (bits_256) {
    base_type : array;
    data_type : bit;
    bit_width : 256;
    bit_from : 255;
    bit_to : 0;
  }
  type (bits_32) {
    base_type : array;
    data_type : bit;
    bit_width : 32;
    bit_from : 31;
    bit_to : 0;
  }
  type (bits_20) {
    base_type : array;
    data_type : bit;
    bit_width : 20;
    bit_from : 19;
    bit_to : 0;
  }
  type (bits_16) {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
  }
  type (bits_8) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
  }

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

    /* Clock */
    pin (tex_clk) {
      direction : input;
      clock : true;
      capacitance : 7.2;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (scalar) { values ("180.0"); }
        cell_fall (scalar) { values ("190.0"); }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (scalar) { values ("293.0"); }
        cell_fall (scalar) { values ("311.0"); }
      }
    }

    /* Inputs */
    pin (rst_n) {
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "tex_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("10.0"); }
        fall_constraint (scalar) { values ("10.0"); }
      }
      timing () {
        related_pin : "tex_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("150.0"); }
        fall_constraint (scalar) { values ("150.0"); }
      }
    }
    pin (req_valid) {
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "tex_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("10.0"); }
        fall_constraint (scalar) { values ("10.0"); }
      }
      timing () {
        related_pin : "tex_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("150.0"); }
        fall_constraint (scalar) { values ("150.0"); }
      }
    }
    pin (req_config) {
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "tex_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("10.0"); }
        fall_constraint (scalar) { values ("10.0"); }
      }
      timing () {
        related_pin : "tex_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("150.0"); }
        fall_constraint (scalar) { values ("150.0"); }
      }
    }
    bus (req_x) {
      bus_type : bits_20;
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "tex_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("10.0"); }
        fall_constraint (scalar) { values ("10.0"); }
      }
      timing () {
        related_pin : "tex_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("150.0"); }
        fall_constraint (scalar) { values ("150.0"); }
      }
    }
    bus (req_y) {
      bus_type : bits_20;
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "tex_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("10.0"); }
        fall_constraint (scalar) { values ("10.0"); }
      }
      timing () {
        related_pin : "tex_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("150.0"); }
        fall_constraint (scalar) { values ("150.0"); }
      }
    }
    bus (req_z) {
      bus_type : bits_20;
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "tex_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("10.0"); }
        fall_constraint (scalar) { values ("10.0"); }
      }
      timing () {
        related_pin : "tex_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("150.0"); }
        fall_constraint (scalar) { values ("150.0"); }
      }
    }
    bus (req_tag) {
      bus_type : bits_8;
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "tex_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("10.0"); }
        fall_constraint (scalar) { values ("10.0"); }
      }
      timing () {
        related_pin : "tex_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("150.0"); }
        fall_constraint (scalar) { values ("150.0"); }
      }
    }
    pin (res_ready) {
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "tex_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("10.0"); }
        fall_constraint (scalar) { values ("10.0"); }
      }
      timing () {
        related_pin : "tex_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("150.0"); }
        fall_constraint (scalar) { values ("150.0"); }
      }
    }
    pin (miss_ready) {
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "tex_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("10.0"); }
        fall_constraint (scalar) { values ("10.0"); }
      }
      timing () {
        related_pin : "tex_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("150.0"); }
        fall_constraint (scalar) { values ("150.0"); }
      }
    }
    pin (fill_valid) {
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "tex_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("10.0"); }
        fall_constraint (scalar) { values ("10.0"); }
      }
      timing () {
        related_pin : "tex_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("150.0"); }
        fall_constraint (scalar) { values ("150.0"); }
      }
    }
    bus (fill_data) {
      bus_type : bits_256;
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "tex_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("10.0"); }
        fall_constraint (scalar) { values ("10.0"); }
      }
      timing () {
        related_pin : "tex_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("150.0"); }
        fall_constraint (scalar) { values ("150.0"); }
      }
    }
    pin (scan_en) {
      direction : input;
      capacitance : 1.0;
    }
    bus (scan_in) {
      bus_type : bits_16;
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "tex_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("10.0"); }
        fall_constraint (scalar) { values ("10.0"); }
      }
      timing () {
        related_pin : "tex_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("150.0"); }
        fall_constraint (scalar) { values ("150.0"); }
      }
    }

    /* Outputs */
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
    pin (res_valid) {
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
    bus (res_value) {
      bus_type : bits_16;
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
    bus (res_tag) {
      bus_type : bits_8;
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
    pin (miss_valid) {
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
    bus (miss_addr) {
      bus_type : bits_32;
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
    pin (fill_ready) {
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
    bus (scan_out) {
      bus_type : bits_16;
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
