/* Timing view of the small block of the hand-off check's cases, fast corner */
library (tiny_block) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);

  lu_table_template(tree_template) {
    variable_1 : input_net_transition;
    index_1("0,40");
  }
  lu_table_template(delay_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("1,11");
  }
  lu_table_template(constraint_template) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }

  cell ("tiny_block") {
    pin("core_clk") {
      direction : input;
      clock : true;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(tree_template) {
          values("120,130");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(tree_template) {
          values("140,150");
        }
      }
    }
    pin("fw_valid") {
      direction : input;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(constraint_template) {
          values("-60,-50", \
                 "-40,-30");
        }
        fall_constraint(constraint_template) {
          values("-65,-55", \
                 "-45,-35");
        }
      }
    }
    pin("fw_ready") {
      direction : output;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(delay_template) {
          values("360,410", \
                 "380,430");
        }
        cell_fall(delay_template) {
          values("350,400", \
                 "370,420");
        }
      }
    }
    pin("dfi_clk0") {
      direction : input;
      clock : true;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(tree_template) {
          values("90,100");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(tree_template) {
          values("100,110");
        }
      }
    }
    pin("dfi0_cs_p0") {
      direction : output;
      timing() {
        related_pin : "dfi_clk0";
        timing_type : rising_edge;
        cell_rise(delay_template) {
          values("270,320", \
                 "290,340");
        }
      }
    }
    pin("test_mode") {
      direction : input;
    }
  }
}
