/* HCU timing model with planted faults */
library (views_bad) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1v";
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000, 2.88000, 5.76000");
  }

  cell ("hcu") {
    area : 29000.000
    is_macro_cell : true;

    /* clock pin without its clock attribute */
    pin("clk") {
      direction : input;
      capacitance : 1.2000;
    }

    pin("rst_n") {
      direction : input;
      capacitance : 0.6000;
    }

    pin("link_rx_valid") {
      direction : input;
      capacitance : 0.7000;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("24.0");
        }
        fall_constraint(scalar) {
          values("30.0");
        }
      }
    }

    /* reg_ack left out */
    pin("link_tx_valid") {
      direction : output;
      capacitance : 0.0600;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("300.0, 306.0, 316.0");
        }
        cell_fall(template_1) {
          values("280.0, 284.0, 292.0");
        }
      }
    }
  }
}
