/* Views of a small layout for the tests of scripts/check_views.py, corner slow */
library (rdoq_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  lu_table_template(constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("5,40");
    index_2("5,40");
  }
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("5,40");
    index_2("1,10");
  }
  cell ("rdoq") {
    area : 200;
    is_macro_cell : true;
    timing_model_type : extracted;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 2.5;
    }
    pin("fab_clk") {
      direction : input;
      clock : true;
      capacitance : 0.9;
    }
    pin("ahb_hsel") {
      direction : input;
      capacitance : 0.8;
      timing() {
        related_pin : "fab_clk";
        timing_type : hold_rising;
        rise_constraint(constraint) {
          values("-110,-106",\
                 "-108,-104");
        }
        fall_constraint(constraint) {
          values("-110,-106",\
                 "-108,-104");
        }
      }
      timing() {
        related_pin : "fab_clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("320,324",\
                 "322,326");
        }
        fall_constraint(constraint) {
          values("320,324",\
                 "322,326");
        }
      }
    }
    pin("coef_valid") {
      direction : input;
      capacitance : 0.8;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(constraint) {
          values("-60,-56",\
                 "-58,-54");
        }
        fall_constraint(constraint) {
          values("-60,-56",\
                 "-58,-54");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("90,94",\
                 "92,96");
        }
        fall_constraint(constraint) {
          values("90,94",\
                 "92,96");
        }
      }
    }
    pin("lvl_ready") {
      direction : input;
      capacitance : 0.8;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(constraint) {
          values("-50,-46",\
                 "-48,-44");
        }
        fall_constraint(constraint) {
          values("-50,-46",\
                 "-48,-44");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("60,64",\
                 "62,66");
        }
        fall_constraint(constraint) {
          values("60,64",\
                 "62,66");
        }
      }
    }
    pin("ahb_hresp") {
      direction : output;
      capacitance : 0.2;
      timing() {
        related_pin : "fab_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay) {
          values("340,344",\
                 "342,346");
        }
        cell_fall(delay) {
          values("340,344",\
                 "342,346");
        }
      }
      timing() {
        related_pin : "fab_clk";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("480,484",\
                 "482,486");
        }
        cell_fall(delay) {
          values("480,484",\
                 "482,486");
        }
      }
    }
    pin("coef_ready") {
      direction : output;
      capacitance : 0.2;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay) {
          values("560,564",\
                 "562,566");
        }
        cell_fall(delay) {
          values("560,564",\
                 "562,566");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("620,624",\
                 "622,626");
        }
        cell_fall(delay) {
          values("620,624",\
                 "622,626");
        }
      }
    }
    pin("lvl_valid") {
      direction : output;
      capacitance : 0.2;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay) {
          values("650,654",\
                 "652,656");
        }
        cell_fall(delay) {
          values("650,654",\
                 "652,656");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("870,874",\
                 "872,876");
        }
        cell_fall(delay) {
          values("870,874",\
                 "872,876");
        }
      }
    }
  }
}
