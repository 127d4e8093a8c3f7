# ------------------------------------------------------------------
# open.tcl  stage input with kit views and constraints
# ------------------------------------------------------------------

source $::env(VARS_TCL)
source $::env(SETTINGS)
set_thread_count $::env(THREADS)

# ==================================================================
# Kit
# ==================================================================

source $::env(PLATFORM_TCL)
foreach lib [concat $::env(LIB_FILES) $::env(BLOCK_LIBS)] {
  read_liberty $lib
}

if {[file extension $::env(INPUT)] eq ".v"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef [concat $::env(ADDITIONAL_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(INPUT)
  link_design $::env(DESIGN_NAME)
} else {
  read_db $::env(INPUT)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==================================================================
# Constraints
# ==================================================================

read_sdc $::env(SDC)

# The flow times shift paths with the functional ones, so that hold
# repair covers them. Sign-off holds the scan ports by mode instead.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# Both sign-off modes hold these ports constant by case analysis, so
# sign-off times no path from them, and their fanout is repaired for slew
# only. The benches assert that neither moves while a clock runs.
set_false_path -from [get_ports {scan_en scan_mode}]

source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE)
