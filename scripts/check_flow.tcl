# ------------------------------------------------------------------
# check_flow.tcl  constraints, macros and supplies of a placed block
# ------------------------------------------------------------------

# Run from the project root by openroad, with VARS_TCL (the ORFS
# variables of the level), INPUT (database) and SDC (one mode). LAYOUT
# set to 1 adds the macro and supply checks, which need no mode. FAULT
# plants one fault first: unconstrained, unmatched, macro or supply.

source $::env(VARS_TCL)
set fault  [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
set layout [expr {[info exists ::env(LAYOUT)] && $::env(LAYOUT)}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc finish {} {
  global failures
  if {$failures} {
    puts "check_flow: $failures failures in [file tail $::env(INPUT)] with [file tail $::env(SDC)]"
    exit 1
  }
  puts "check_flow: [file tail $::env(INPUT)] with [file tail $::env(SDC)] passes"
  exit 0
}

source $::env(PLATFORM_TCL)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(INPUT)
set block [ord::get_db_block]

if {$fault ni {"" unconstrained unmatched macro supply}} {
  error "unknown fault $fault"
}

# ==================================================================
# Constraints
# ==================================================================

# Every object query of the SDC must match something
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command checked_$command
  proc $command {args} [string map [list @ $command] {
    set found [checked_@ {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "@ $args"
    }
    return $found
  }]
}

utl::teeStringBegin
read_sdc $::env(SDC)
if {$fault eq "unmatched"} {
  set_false_path -to [get_pins no_such_register/D]
  puts "Planted: exception on a pin that does not exist"
}
set sdc_log [utl::teeStringEnd]

foreach query $unmatched {
  fail "$::env(SDC): '$query' matches nothing"
}
foreach line [split $sdc_log "\n"] {
  if {[regexp -nocase {not found|no valid objects|matched no|no .* matched} $line]} {
    fail "$::env(SDC): $line"
  }
}

if {$fault eq "unconstrained"} {
  unset_output_delay -clock [get_clocks core_clk] [lindex [all_outputs] 0]
  puts "Planted: output delay of [get_full_name [lindex [all_outputs] 0]] removed"
}

# OpenSTA passes no clock edge through a clock gate whose test enable
# is held at 1 (scan shift), so the registers behind it would look
# unclocked. Sign-off times them, so here each such gate drives a clock
# of its own for the endpoint check. A generated clock through the gate
# stops check_setup.
set period [tcl::mathfunc::min {*}[lmap clock [all_clocks] {get_property $clock period}]]
set open_gates 0
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
  if {[sta::pin_sim_logic_value $enable] eq "1"} {
    create_clock -name open_gate_[incr open_gates] -period $period \
      [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
  }
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay
set setup_log [utl::teeStringEnd]
if {[regexp {There (is|are) (\d+) input ports? missing} $setup_log -> verb count]} {
  fail "$::env(SDC): $count inputs without an input delay"
}

# An output without an output delay is no endpoint at all, so
# check_setup does not list it
foreach port [all_outputs] {
  if {![llength [find_timing_paths -to $port -path_delay max]]} {
    fail "$::env(SDC): output [get_full_name $port] is not timed"
  }
}
set unconstrained 0
foreach line [split $setup_log "\n"] {
  if {![regexp {^\s+(\S+)/(\w+)$} $line -> name pin]} {
    continue
  }
  if {[incr unconstrained] <= 10} {
    fail "$::env(SDC): unconstrained endpoint $name/$pin"
  }
}
if {$unconstrained > 10} {
  fail "$::env(SDC): [expr {$unconstrained - 10}] more unconstrained endpoints"
}
if {[regexp {There (is|are) (\d+) unclocked register} $setup_log -> verb count]} {
  fail "$::env(SDC): $count unclocked registers"
}

if {!$layout} {
  finish
}

# ==================================================================
# Macros
# ==================================================================

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

if {$fault eq "macro"} {
  [lindex $macros 0] setPlacementStatus PLACED
  [lindex $macros 0] setLocation {*}[[lindex $macros 1] getLocation]
  [lindex $macros 0] setPlacementStatus FIRM
  puts "Planted: [[lindex $macros 0] getName] moved onto [[lindex $macros 1] getName]"
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
        [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}

utl::teeStringBegin
set placement_error [catch {check_placement -verbose} message]
set placement_log [utl::teeStringEnd]
if {$placement_error} {
  fail "check_placement: $message"
}

# ==================================================================
# Supplies
# ==================================================================

if {$fault eq "supply"} {
  set victim [lindex [$block getInsts] 0]
  [$victim findITerm VDD] disconnect
  puts "Planted: VDD of [$victim getName] disconnected"
}

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {[incr floating] <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
if {$floating > 10} {
  fail "[expr {$floating - 10}] more supply pins are not connected"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}

finish
