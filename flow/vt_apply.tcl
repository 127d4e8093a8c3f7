# ------------------------------------------------------------------
# vt_apply.tcl  threshold-voltage swaps on a routed database
# ------------------------------------------------------------------

# Reads VT_INPUT, gives each instance named in VT_SWAPS (one
# "instance master" a line) its new master, and writes VT_OUTPUT. The
# kit's L, R and SL twins share one layout, pins included, and without a
# global router in the session the swap leaves every wire in place. A
# name or master that is not found stops the script.
read_db $::env(VT_INPUT)
set block [ord::get_db_block]
set db    [ord::get_db]
set count 0
set handle [open $::env(VT_SWAPS)]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line name master_name
  set inst   [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "vt_apply.tcl: no instance $name or master $master_name"
  }
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} old_stem
  regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} new_stem
  if {$old_stem ne $new_stem} {
    error "vt_apply.tcl: $name is [[$inst getMaster] getName], not a twin of $master_name"
  }
  $inst swapMaster $master
  incr count
}
close $handle
puts "ECO: $count threshold-voltage swaps applied to $::env(VT_INPUT), its wiring kept"
write_db $::env(VT_OUTPUT)
