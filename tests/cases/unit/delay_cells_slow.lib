library (repair_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  voltage_unit : "1V";
  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 80");
    index_2 ("0.5, 5");
  }
  cell (DLYAx1) {
    area : 1.0;
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "A";
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        cell_rise (delay_2x2) {
          index_1 ("5, 80");
          index_2 ("0.5, 5");
          values ("25.0, 25.0", "25.0, 25.0");
        }
        cell_fall (delay_2x2) {
          index_1 ("5, 80");
          index_2 ("0.5, 5");
          values ("25.0, 25.0", "25.0, 25.0");
        }
        rise_transition (delay_2x2) {
          index_1 ("5, 80");
          index_2 ("0.5, 5");
          values ("10.0, 10.0", "10.0, 10.0");
        }
        fall_transition (delay_2x2) {
          index_1 ("5, 80");
          index_2 ("0.5, 5");
          values ("10.0, 10.0", "10.0, 10.0");
        }
      }
    }
  }
  cell (DLYBx1) {
    area : 1.5;
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "A";
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        cell_rise (delay_2x2) {
          index_1 ("5, 80");
          index_2 ("0.5, 5");
          values ("50.0, 50.0", "50.0, 50.0");
        }
        cell_fall (delay_2x2) {
          index_1 ("5, 80");
          index_2 ("0.5, 5");
          values ("50.0, 50.0", "50.0, 50.0");
        }
        rise_transition (delay_2x2) {
          index_1 ("5, 80");
          index_2 ("0.5, 5");
          values ("10.0, 10.0", "10.0, 10.0");
        }
        fall_transition (delay_2x2) {
          index_1 ("5, 80");
          index_2 ("0.5, 5");
          values ("10.0, 10.0", "10.0, 10.0");
        }
      }
    }
  }
  cell (DLYCx1) {
    area : 2.5;
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "A";
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        cell_rise (delay_2x2) {
          index_1 ("5, 80");
          index_2 ("0.5, 5");
          values ("100.0, 100.0", "100.0, 100.0");
        }
        cell_fall (delay_2x2) {
          index_1 ("5, 80");
          index_2 ("0.5, 5");
          values ("100.0, 100.0", "100.0, 100.0");
        }
        rise_transition (delay_2x2) {
          index_1 ("5, 80");
          index_2 ("0.5, 5");
          values ("10.0, 10.0", "10.0, 10.0");
        }
        fall_transition (delay_2x2) {
          index_1 ("5, 80");
          index_2 ("0.5, 5");
          values ("10.0, 10.0", "10.0, 10.0");
        }
      }
    }
  }
  cell (DLYDx1) {
    area : 2.0;
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "A";
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        cell_rise (delay_2x2) {
          index_1 ("5, 80");
          index_2 ("0.5, 5");
          values ("30.0, 30.0", "30.0, 30.0");
        }
        cell_fall (delay_2x2) {
          index_1 ("5, 80");
          index_2 ("0.5, 5");
          values ("30.0, 30.0", "30.0, 30.0");
        }
        rise_transition (delay_2x2) {
          index_1 ("5, 80");
          index_2 ("0.5, 5");
          values ("10.0, 10.0", "10.0, 10.0");
        }
        fall_transition (delay_2x2) {
          index_1 ("5, 80");
          index_2 ("0.5, 5");
          values ("10.0, 10.0", "10.0, 10.0");
        }
      }
    }
  }
}
