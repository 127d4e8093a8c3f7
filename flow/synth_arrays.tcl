# ------------------------------------------------------------------
# synth_arrays.tcl  register arrays mapped to flops on reading
# ------------------------------------------------------------------

# Written arrays
# Arrays that the RTL writes are mapped to flops before the coarse
# script. Its memory_share would otherwise merge their fixed-address
# writes into wide words (hold becomes 8 words of 248 bits), and the
# flops would lose the RTL's indices, by which sign-off pairs them.
# The constant tables have no write port and still become ROMs.
memory_collect
memory_map {t:$mem_v2} r:WR_PORTS>0 %i

# Register copies
# The assembly's row selects and rotation amounts are registered once
# for each lane group (stream_registers), so that each copy drives only
# its own lanes. Yosys would merge the identical flops back into one;
# keep on the flop cells stops it.
setattr -set keep 1 w:accumulate_low_select w:accumulate_high_select \
  w:accumulate_low_group w:accumulate_high_group %u %u %u %ci1:+\[Q\] w:* %d
