# ------------------------------------------------------------------
# synth.tcl  ORFS synthesis with clock gates before flop mapping
# ------------------------------------------------------------------

yosys -import

# Clock gates
# ORFS maps flops inside its own script, so dfflibmap is wrapped here to
# turn enables into gates first. The gate's test enable is tied low
# now and moved to scan_en by the scan stage.
proc dfflibmap {args} {
  clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
    -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
  yosys dfflibmap {*}$args
}

# Black boxes
# OpenSTA's netlist reader takes no parameters on a cell, and the RTL
# overrides none, so the values that the front end copied onto each
# black box instance are dropped before the netlist is written.
proc write_verilog {args} {
  if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach box $::env(SYNTH_BLACKBOXES) {
      foreach name $::env(BLACKBOX_PARAMETERS) {
        setparam -unset $name t:$box
      }
    }
  }
  yosys write_verilog {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
