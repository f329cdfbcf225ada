source [file dirname [info script]]/common.tcl

# One corner a session. With both loaded, the fast timing view takes the slow corner's clock-to-output
# and hides hold misses at the level above.
set corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow SS fast FF} $corner]
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

source $::env(PNR_LIBS)
foreach lib [concat $lib_files($kit_corner) $lib_sram] {
  read_liberty $lib
}
read_db $pnr_dir/5_final.odb

# CONSTRAINTS
# The timing view is written from the functional SDC without its driving cells, which write_timing_model
# would count into every arc of the block.
set ::env(KOCHIA_MODE) func
set ::clock_tree_built 1
set source [open $::env(PNR_SDC)]
set sdc [open $views_dir/kochia_spl_views_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $sdc $line
  }
}
close $source
close $sdc
read_sdc $views_dir/kochia_spl_views_$corner.sdc
read_spef $pnr_dir/5_final.spef

# TIMING VIEW
write_timing_model -library_name kochia_spl_$corner $views_dir/kochia_spl_$corner.lib

# PHYSICAL VIEW AND CONSTRAINTS
# Written once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/kochia_spl.lef
  write_sdc -no_timestamp $views_dir/kochia_spl.sdc
}
