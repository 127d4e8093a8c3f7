# ------------------------------------------------------------------
# corners.tcl  stage input at the slow and fast corners
# ------------------------------------------------------------------

source $::env(VARS_TCL)
source $::env(SETTINGS)
set_thread_count $::env(THREADS)

# ==================================================================
# Kit
# ==================================================================

# The SRAM and partition views serve both corners. The SRAMs have a
# typical view only, which the SDC derates.
source $::env(PLATFORM_TCL)
define_corners slow fast
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS) $::env(BLOCK_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS) $::env(BLOCK_LIBS_FAST)] {
  read_liberty -corner fast $lib
}

read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==================================================================
# Constraints
# ==================================================================

# After the tree, the SDC's port budgets count from the mean arrival
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)

# Shift paths are timed with the functional ones, so that hold repair
# covers them. Sign-off holds the scan ports by mode instead.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# Both sign-off modes hold these ports constant by case analysis, so
# sign-off times no path from them, and their fanout is repaired for slew
# only. The benches assert that neither moves while a clock runs.
set_false_path -from [get_ports {scan_en scan_mode}]

# In shift each reset port meets its synchronizer's reset pins, and
# through the scan bypass the synchronous resets, at the shift clock's
# edge. A capture loads those resets, and the functional SDC takes no
# hold check from the port. After the tree the removal and hold checks
# come back here, from the port at its clock's mean arrival as in the
# shift SDC, so that hold repair pads the reset net (the top's first
# routed layout missed removal in shift by 153 ps at the core reset
# synchronizer). The min delay alone is set: OpenSTA keeps one input
# delay a port and clock edge, so a max delay with no reference pin took
# the reference from the min (hold -1,126 ps at the top's reset ports,
# run 47), and one against the reference pin carries that pin's latency
# into the functional 900 ps bound, which ignores clock latency (the
# top's mean of 1,153 ps: -998 ps on the reset paths at run 47's global
# route, which sign-off does not time so). With a min delay alone the
# port has no max arrival and the flow does not time that bound; the
# reset paths are short against it, and sign-off times it.
if {[info exists ::clock_tree_built] && [info exists removal_resets]} {
  foreach {port clock} $removal_resets {
    unset_path_exceptions -hold -from [get_ports $port]
    set_input_delay -min 0.0 {*}[at_mean_arrival $clock] [get_ports $port]
  }
}

source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE)
