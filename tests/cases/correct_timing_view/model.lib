/* cut down from a model of the tool, by hand */
library (ffe_ss) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5");
    index_2("0,5");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("0.6185,5.76");
  }
  cell ("ffe") {
    pin("a") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("10,11",\
 "12,13");
        }
        fall_constraint(template_1) {
 values("-20.5,-21.5",\
 "-22.5,-23.5");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("100,101",\
 "102,103");
        }
        fall_constraint(template_1) {
 values("110.25,111.25",\
 "112.25,113.25");
        }
      }
    }
    pin("b") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("30,31",\
 "32,33");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("200,201",\
 "202,203");
        }
      }
    }
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("857.97302");
        }
      }
    }
    pin("y") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_2) {
 values("250,260",\
 "270,280");
        }
        rise_transition(template_1) {
 values("14,20",\
 "28,47");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("300,310",\
 "320,330");
        }
        rise_transition(template_1) {
 values("15,21",\
 "29,48");
        }
      }
    }
  }
}
