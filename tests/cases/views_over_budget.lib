/* ------------------------------------------------------------------
   views_over_budget.lib    model with tile_ready over its budget
   ------------------------------------------------------------------
   Mean register clock arrival: clk 338.6 ps, lite_clk 391.2 ps */
library (kv_gather_ss) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1v";
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
  }

  cell ("kv_gather") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 22.3831;
    }
    pin("tile_rd_en") {
      direction : input;
      capacitance : 15.2213;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-160.00000");
        }
        fall_constraint(scalar) {
          values("-170.00000");
        }
      }
    }
    pin("tile_ready") {
      direction : output;
      capacitance : 0.3000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("690.0,692.0,696.0,703.0,718.0,748.0,808.0");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("685.0,687.0,691.0,698.0,713.0,743.0,803.0");
        }
      }
    }
  }
}
