library (dtlb_fast) {
  delay_model : table_lookup;
  time_unit : "1ps";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,40");
    variable_2 : constrained_pin_transition;
    index_2("0,5,10,20,40,80,160,319.258");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,40");
    variable_2 : total_output_net_capacitance;
    index_2("0.6301,5.76,46.08,92.16");
  }
  lu_table_template(template_3) {
    variable_1 : input_net_transition;
    index_1("0,40");
    variable_2 : total_output_net_capacitance;
    index_2("0.6301,2.88,11.52,46.08,92.16");
  }
  cell ("dtlb") {
    cell_leakage_power : 1250000000.0;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.28;
    }
    pin("lk0_valid") {
      direction : input;
      capacitance : 1.4448;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
          values("121.59,120.45,119.34,117.57,115.39,112.62,109.58,107.17", "130.08,128.93,127.82,126.06,123.87,121.11,118.06,115.65");
        }
        fall_constraint(template_1) {
          values("129.46,128.15,126.85,124.47,121.06,115.77,107.72,95.1", "137.94,136.63,135.33,132.95,129.54,124.26,116.2,103.58");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
          values("-83.89,-82.63,-81.4,-79.47,-77.05,-73.99,-70.62,-67.95", "-91.58,-90.31,-89.09,-87.15,-84.74,-81.68,-78.31,-75.64");
        }
        fall_constraint(template_1) {
          values("-84.75,-83.31,-81.88,-79.25,-75.48,-69.63,-60.72,-46.75", "-92.44,-90.99,-89.56,-86.94,-83.17,-77.32,-68.4,-54.44");
        }
      }
    }
    pin("rs0_pa[20]") {
      direction : output;
      capacitance : 0.6301;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_2) {
          values("417.59,432.38,538.74,659.9", "429.4,444.19,550.55,671.71");
        }
        cell_fall(template_3) {
          values("416.25,422.33,440.89,510.31,602.56", "428.06,434.14,452.7,522.12,614.37");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
          values("252.37,259.59,309.62,366.51", "260.45,267.67,317.69,374.59");
        }
        cell_fall(template_3) {
          values("252.62,255.88,266.02,303.84,354.16", "260.7,263.96,274.09,311.91,362.24");
        }
      }
    }
  }
}
