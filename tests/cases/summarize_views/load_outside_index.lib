/* Liberty whose output table ends below the 5 fF load */
library (sabah_lsu_ss_0p63v_100c) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_voltage : 0.63;
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.36000, 0.72000, 1.44000");
  }
  cell ("sabah_lsu") {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("275.0");
        }
        cell_fall(scalar) {
          values("300.0");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("400.0");
        }
        cell_fall(scalar) {
          values("450.0");
        }
      }
    }
    pin("hclk") {
      direction : input;
      clock : true;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("70.0");
        }
        cell_fall(scalar) {
          values("78.0");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("82.0");
        }
        cell_fall(scalar) {
          values("90.0");
        }
      }
    }
    pin("iss_ready") {
      direction : output;
      capacitance : 0.5;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("500.0, 505.0, 512.0");
        }
        cell_fall(template_1) {
          values("498.0, 503.0, 510.0");
        }
      }
    }
  }
}
