source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
load_stage $pnr_dir/3_cts.odb
set_layers
set_dont_use $dont_use_cells
# LAYER ADJUSTMENTS
# M2 and M3 keep the stock 0.25, which leaves part of them to the standard cells' pin access. M4 to M7 hold no
# standard-cell pins and are derated by 0.15. R14's route after the tree stopped with its overflow on M4 (62) and
# M6 (52) at 0.25. R15's tree database routed with no overflow after 15 extra iterations (9 minutes) at 0.15; at
# 0.25 it had logged 30 extra iterations an hour in, and was stopped. With 0.55 on M2, 0.4 on M3
# and 0.25 above, global route still had overflow after 19 of its 50 extra iterations (R08).
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

# GLOBAL ROUTE
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $pnr_dir/reports/4_groute_congestion.rpt
write_guides $pnr_dir/4_route.guide
estimate_parasitics -global_routing
# The port budgets count from the mean clock arrival, which the SDC measures when it is read: read again with the
# routed estimate of the tree's wires
read_constraints
estimate_parasitics -global_routing
report_stage 4_groute

# REPAIR ON ROUTED ESTIMATES
# Electrical repair only. Timing is left to the clock tree stage and the ECO on the routed database:
# with the route kept up to date, setup repair against 581 endpoints and hold repair against 2,081
# each made no progress in 15 minutes here.
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental
check_placement

write_db $pnr_dir/4_1_groute.odb

# DETAILED ROUTE
# The router scales with threads, and its result repeats only at a fixed count
set_thread_count 12
# Signal layers come from set_routing_layers, M2 to M7; pins on M1 are reached by the router's access vias.
# ROUTE_END_ITER stops the router after that pass, for trials (0 is the initial pass alone). Left empty, the
# router runs its search-and-repair to the end. Any violations left are written to the report below.
set route_limit {}
if {$::env(ROUTE_END_ITER) ne ""} {
  set route_limit [list -droute_end_iter $::env(ROUTE_END_ITER)]
}
detailed_route \
  -output_drc $pnr_dir/reports/4_route_drc.rpt \
  {*}$route_limit \
  -verbose 1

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
estimate_parasitics -global_routing
report_stage 4_route
