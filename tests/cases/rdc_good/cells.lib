library (rdc_cells) {
  delay_model : table_lookup;
  time_unit : "1ns";
  cell (sg13g2_tiehi) {
    pin (L_HI) {
      direction : output;
      function : "1";
    }
  }
  cell (sg13g2_inv_1) {
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "!A";
    }
  }
  cell (sg13g2_buf_1) {
    pin (A) {
      direction : input;
    }
    pin (X) {
      direction : output;
      function : "A";
    }
  }
  cell (sg13g2_and2_1) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (X) {
      direction : output;
      function : "(A*B)";
    }
  }
  cell (sg13g2_or2_1) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (X) {
      direction : output;
      function : "(A+B)";
    }
  }
  cell (sg13g2_dfrbpq_1) {
    ff (IQ,IQN) {
      clear : "!RESET_B";
      clocked_on : "CLK";
      next_state : "D";
    }
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (D) {
      direction : input;
    }
    pin (RESET_B) {
      direction : input;
    }
    pin (Q) {
      direction : output;
      function : "IQ";
    }
  }
  cell (sg13g2_sdfrbpq_1) {
    ff (IQ,IQN) {
      clear : "!RESET_B";
      clocked_on : "CLK";
      next_state : "(SCE*SCD)+(!SCE*D)";
    }
    test_cell () {
      pin (Q) {
        direction : output;
        function : "IQ";
        signal_type : test_scan_out;
      }
      pin (SCD) {
        direction : input;
        signal_type : test_scan_in;
      }
      pin (SCE) {
        direction : input;
        signal_type : test_scan_enable;
      }
    }
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (D) {
      direction : input;
    }
    pin (RESET_B) {
      direction : input;
    }
    pin (SCD) {
      direction : input;
    }
    pin (SCE) {
      direction : input;
    }
    pin (Q) {
      direction : output;
      function : "IQ";
    }
  }
  cell (sg13g2_dlhrq_1) {
    latch (IQ,IQN) {
      clear : "!RESET_B";
      data_in : "D";
      enable : "GATE";
    }
    pin (D) {
      direction : input;
    }
    pin (GATE) {
      direction : input;
    }
    pin (RESET_B) {
      direction : input;
    }
    pin (Q) {
      direction : output;
      function : "IQ";
    }
  }
  cell (sg13g2_slgcp_1) {
    clock_gating_integrated_cell : "latch_posedge_precontrol";
    statetable ("CLK GATE SCE", "int_GATE") {
      table : "L L L : - : L ,\
               L H - : - : H ,\
               L - H : - : H ,\
               H - - : - : N ";
    }
    pin (int_GATE) {
      direction : internal;
      internal_node : "int_GATE";
    }
    pin (GCLK) {
      clock_gate_out_pin : true;
      direction : output;
      state_function : "CLK * int_GATE";
    }
    pin (CLK) {
      clock : true;
      clock_gate_clock_pin : true;
      direction : input;
    }
    pin (GATE) {
      clock_gate_enable_pin : true;
      direction : input;
    }
    pin (SCE) {
      clock_gate_test_pin : "true";
      direction : input;
    }
  }
  /* A one-word memory whose attributes end at the line end, as some macro views write them. */
  cell (ram_1) {
    memory () {
      type : ram
      address_width : 1
      word_width : 1
    }
    pin (CLK) {
      direction : input
      clock : true
    }
    pin (DLY) {
      direction : input
    }
    bus (A) {
      bus_type : bus_2
      direction : input
      pin (A[1:0]) {
        timing () {
          related_pin : "CLK"
          timing_type : setup_rising
        }
      }
    }
    pin (Q) {
      direction : output
      timing () {
        related_pin : "CLK"
        timing_type : rising_edge
      }
    }
  }
}
