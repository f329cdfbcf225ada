source [file dirname [info script]]/common.tcl
# DETAILED ROUTE, FILL AND ANTENNA CHECK
# Starts from the global route of flow/groute.tcl, whose guides the database holds.
set ::clock_tree_built 1
# The environment variable ROUTE_RESUME, when set, names a pass snapshot of an earlier run of this stage instead
# (route_passes/drt_iterN.odb, copied out of the build first, since this stage empties that folder), for a run
# that the host stopped. The snapshot holds that run's guides and wires. It is not in the content stamps, and the
# result differs from that of an uninterrupted run, so a run record names the snapshot it started from.
# The router then takes the access points stored in the snapshot, which its wires were routed to
# (-no_pin_access). Four resumed R28 routers, two of them with nets removed by flow/route_resume.py, each stopped
# at the start of the third pass with DRT-1231 on a pin of a routed net, so this has not yet finished a run.
set pin_access {}
if {[info exists ::env(ROUTE_RESUME)] && $::env(ROUTE_RESUME) ne ""} {
  load_stage [file normalize $::env(ROUTE_RESUME)]
  set pin_access -no_pin_access
} else {
  load_stage $pnr_dir/4_1_groute.odb
}
set_layers
set_dont_use $dont_use_cells

# DETAILED ROUTE
# The router scales with threads, and its result repeats only at a fixed count. It runs alone on this 15-core host,
# so it takes 14 (12 up to R27).
set_thread_count 14
# Signal layers come from set_routing_layers, M2 to M7; pins on M1 are reached by the router's access vias.
# ROUTE_END_ITER stops the router after that pass, for trials (0 is the initial pass alone). Left empty, the
# router runs its search-and-repair to the end. Any violations left are written to the report below.
set route_limit {}
if {$::env(ROUTE_END_ITER) ne ""} {
  set route_limit [list -droute_end_iter $::env(ROUTE_END_ITER)]
}
# The router writes the database after each pass into route_passes/ (drt_iterN.odb, N the pass), so that a run
# stopped before its end leaves a routed database. By the router's source, a later detailed_route on such a
# database keeps the wires of routed nets in its first three passes (incremental rip-up) and then repairs the
# violations.
set drc_report [file normalize $pnr_dir/reports/4_route_drc.rpt]
set pass_dir $pnr_dir/route_passes
file delete -force $pass_dir
file mkdir $pass_dir
set work_dir [pwd]
cd $pass_dir
set_debug_level DRT snapshot 1
detailed_route \
  -output_drc $drc_report \
  {*}$route_limit \
  {*}$pin_access \
  -verbose 1
set_debug_level DRT snapshot 0
cd $work_dir

# FILL
# Filler and decap cells go in after detailed routing, as in the stock flow: in R06 they stood before it and
# doubled the instances that the router reads (104,489 fillers).
filler_placement $fill_cells
global_connect
check_placement

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules, so this reports and repairs nothing there.
check_antennas -report_file $pnr_dir/reports/4_route_antenna.rpt

write_db $pnr_dir/4_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr_dir/4_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $pnr_dir/4_route.spef
}
read_constraints
report_stage 4_route
