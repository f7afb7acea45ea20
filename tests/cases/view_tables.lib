library (part_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20");
    index_2("0.5,2");
  }
  lu_table_template(template_2) {
    variable_1 : total_output_net_capacitance;
    index_1("0.5,1,2");
  }
  cell ("part") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("q") {
      direction : output;
      capacitance : 0.5;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_1) {
 values("90,94",\
 "92,96");
        }
        rise_transition(template_2) {
 values("10,12,16");
        }
        cell_fall(template_1) {
 values("88,92",\
 "90,94");
        }
        fall_transition(template_2) {
 values("9,11,15");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("100,104.5",\
 "102,106.5");
        }
        rise_transition(template_2) {
 values("10,12,16");
        }
        cell_fall(template_1) {
 values("98,102.5",\
 "100,104.5");
        }
        fall_transition(template_2) {
 values("9,11,15");
        }
      }
    }
  }
}
