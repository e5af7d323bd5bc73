library (gates) {
  time_unit : "1ps";
  cell (ICG_A) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    pin (GCLK) {
      clock_gate_out_pin : true;
      direction : output;
      timing () {
        related_pin : "CLK";
        timing_type : combinational_fall;
        when : "(ENA) + (!ENA * SE)";
        cell_fall (scalar) {
          values ("12.0");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : combinational_fall;
        when : "(!ENA * !SE)";
        cell_fall (scalar) {
          values ("11.0");
        }
      }
      timing () {
        related_pin : "CLK";
        cell_rise (scalar) {
          values ("14.0");
        }
      }
      internal_power () {
        related_pin : "CLK";
        when : "(ENA) + (!ENA * SE)";
      }
    }
  }
  cell (LATCH_B) {
    pin (Q) {
      direction : output;
      timing () {
        related_pin : "CLK";
        when : "(ENA) + (!ENA * SE)";
      }
    }
  }
}
