/* Cells of the ECO patch cases: functions as in the ASAP7 kit, no timing */
library (eco_cases) {
  delay_model : table_lookup;
  type (bus2) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell (INVx1_ASAP7_75t_R) {
    area : 0.1;
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "!A";
    }
  }
  cell (BUFx2_ASAP7_75t_R) {
    area : 0.1;
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "A";
    }
  }
  cell (NAND2x1_ASAP7_75t_R) {
    area : 0.1;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(!A) + (!B)";
    }
  }
  cell (NOR2x1_ASAP7_75t_R) {
    area : 0.1;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(!A * !B)";
    }
  }
  cell (AOI21x1_ASAP7_75t_R) {
    area : 0.1;
    pin (A1) {
      direction : input;
    }
    pin (A2) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(!A1 * !B) + (!A2 * !B)";
    }
  }
  cell (OAI21x1_ASAP7_75t_R) {
    area : 0.1;
    pin (A1) {
      direction : input;
    }
    pin (A2) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(!A1 * !A2) + (!B)";
    }
  }
  cell (XOR2x1_ASAP7_75t_R) {
    area : 0.1;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(A * !B) + (!A * B)";
    }
  }
  cell (AND2x2_ASAP7_75t_R) {
    area : 0.1;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(A * B)";
    }
  }
  cell (AND3x1_ASAP7_75t_R) {
    area : 0.1;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (C) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(A * B * C)";
    }
  }
  cell (OR2x2_ASAP7_75t_R) {
    area : 0.1;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(A) + (B)";
    }
  }
  cell (TIELOx1_ASAP7_75t_R) {
    area : 0.1;
    pin (L) {
      direction : output;
      function : "0";
    }
  }
  cell (TIEHIx1_ASAP7_75t_R) {
    area : 0.1;
    pin (H) {
      direction : output;
      function : "1";
    }
  }
  cell (SDFHx1_ASAP7_75t_R) {
    area : 0.36;
    pin (QN) {
      direction : output;
      function : "IQN";
    }
    pin (CLK) {
      clock : true;
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (SE) {
      direction : input;
    }
    pin (SI) {
      direction : input;
    }
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "(!D * !SE) + (!D * !SI) + (SE * !SI)";
    }
  }
  cell (DFFHQNx1_ASAP7_75t_R) {
    area : 0.29;
    pin (QN) {
      direction : output;
      function : "IQN";
    }
    pin (CLK) {
      clock : true;
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
  }
  cell (ICGx1_ASAP7_75t_R) {
    area : 0.26;
    clock_gating_integrated_cell : latch_posedge_precontrol;
    statetable ("CLK ENA SE", "IQ") {
      table : "L L L : - : L , \
               L L H : - : H , \
               L H L : - : H , \
               L H H : - : H , \
               H - - : - : N ";
    }
    pin (IQ) {
      direction : internal;
      internal_node : "IQ";
    }
    pin (GCLK) {
      clock_gate_out_pin : true;
      direction : output;
      state_function : "CLK & IQ";
    }
    pin (CLK) {
      clock : true;
      clock_gate_clock_pin : true;
      direction : input;
    }
    pin (ENA) {
      clock_gate_enable_pin : true;
      direction : input;
    }
    pin (SE) {
      clock_gate_test_pin : true;
      direction : input;
    }
  }
  cell (tiny_ram) {
    area : 10.0;
    memory () {
      type : ram;
      address_width : 1;
      word_width : 2;
    }
    pin (clk) {
      direction : input;
      clock : true;
    }
    pin (we_in) {
      direction : input;
    }
    bus (wd_in) {
      bus_type : bus2;
      direction : input;
    }
    bus (rd_out) {
      bus_type : bus2;
      direction : output;
    }
  }
}
