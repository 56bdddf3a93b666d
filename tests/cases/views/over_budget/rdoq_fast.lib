/* Views of a small layout for the tests of scripts/check_views.py, corner fast */
library (rdoq_fast) {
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
          values("-60,-56",\
                 "-58,-54");
        }
        fall_constraint(constraint) {
          values("-60,-56",\
                 "-58,-54");
        }
      }
      timing() {
        related_pin : "fab_clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("150,154",\
                 "152,156");
        }
        fall_constraint(constraint) {
          values("150,154",\
                 "152,156");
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
          values("-40,-36",\
                 "-38,-34");
        }
        fall_constraint(constraint) {
          values("-40,-36",\
                 "-38,-34");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("40,44",\
                 "42,46");
        }
        fall_constraint(constraint) {
          values("40,44",\
                 "42,46");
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
          values("-30,-26",\
                 "-28,-24");
        }
        fall_constraint(constraint) {
          values("-30,-26",\
                 "-28,-24");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("30,34",\
                 "32,36");
        }
        fall_constraint(constraint) {
          values("30,34",\
                 "32,36");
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
          values("180,184",\
                 "182,186");
        }
        cell_fall(delay) {
          values("180,184",\
                 "182,186");
        }
      }
      timing() {
        related_pin : "fab_clk";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("260,264",\
                 "262,266");
        }
        cell_fall(delay) {
          values("260,264",\
                 "262,266");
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
          values("330,334",\
                 "332,336");
        }
        cell_fall(delay) {
          values("330,334",\
                 "332,336");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("380,384",\
                 "382,386");
        }
        cell_fall(delay) {
          values("380,384",\
                 "382,386");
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
          values("390,394",\
                 "392,396");
        }
        cell_fall(delay) {
          values("390,394",\
                 "392,396");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("520,524",\
                 "522,526");
        }
        cell_fall(delay) {
          values("520,524",\
                 "522,526");
        }
      }
    }
  }
}
