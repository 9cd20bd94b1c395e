# Hand-off views of the block for one corner. Run once for each corner in a
# session of its own: with several corners loaded, the fast timing model
# takes the slow clock-to-output and hides hold misses at the chip level.
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_DIR)
file mkdir $out

read_db $::env(VIEWS_ODB)

if {$corner eq "slow"} {
  set libs $::env(SLOW_LIB_FILES)
} else {
  set libs $::env(FAST_LIB_FILES)
}
foreach lib $libs {
  read_liberty $lib
}

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)

# The block's constraints with every number resolved, for the chip's own
# timing of the block (no helper script needed to read them).
if {$corner eq "slow"} {
  write_sdc -no_timestamp $out/jubbah_itp.sdc
}

# The timing model counts an input's driving cell into each of its arcs, the
# clock's too, which would make hold at the chip level look better than it
# is. The chip adds its own drivers, so the model is written with ideal ones.
set_drive 0 [all_inputs]
write_timing_model -library_name jubbah_itp_$corner -cell_name jubbah_itp $out/jubbah_itp_$corner.lib

# geometry views do not depend on the corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/jubbah_itp.lef
  write_verilog $out/jubbah_itp.v
  file copy -force $::env(VIEWS_SPEF) $out/jubbah_itp.spef
  file copy -force $::env(VIEWS_GDS) $out/jubbah_itp.gds
}
