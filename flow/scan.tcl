# ------------------------------------------------------------------
# scan.tcl  scan flops and clock-gate test enables
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/open.tcl

set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# ==================================================================
# Scan flops
# ==================================================================

# A flop becomes its scan twin of the same drive and threshold. dbInst
# swapMaster refuses masters with more pins, so the flop is rebuilt
# under its own name. SDFH has only QN, like the DFFHQN that synthesis
# gives, so the data path keeps its polarity. Flops with asynchronous
# reset (the reset synchronizers) have no scan twin and stay out.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive threshold]} {
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      lappend kept "[$inst getName] ($master)"
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_en
  incr swapped
}

puts "Scan: $swapped flops replaced by scan flops, [llength $kept] kept"
foreach name $kept {
  puts "Scan: kept $name"
}

# ==================================================================
# Clock gates
# ==================================================================

# Synthesis tied every gate's test enable low. In shift the gates must
# pass the clock, so their SE follows scan_en.
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm SE]
    $pin disconnect
    $pin connect $scan_en
    incr gates
  }
}
puts "Scan: $gates clock gates enabled by scan_en"

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 \
            && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        break
      }
    }
  }
}

global_connect

write_db $::env(OUTPUT)
