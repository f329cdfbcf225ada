source [file dirname [info script]]/common.tcl
# GLOBAL ROUTE AND ELECTRICAL REPAIR ON ITS ESTIMATES
# The detailed router (flow/route.tcl) starts from the database written here, so that a change to it reruns only
# the router.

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
# The margins of 20% allow for routed wires that are longer than their global-route estimate.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental
check_placement

write_db $pnr_dir/4_1_groute.odb
