source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
load_stage $pnr_dir/3_cts.odb
set_layers
set_dont_use $dont_use_cells

# GLOBAL ROUTE
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $pnr_dir/reports/4_groute_congestion.rpt
write_guides $pnr_dir/4_route.guide
estimate_parasitics -global_routing
report_stage 4_groute

# REPAIR ON ROUTED ESTIMATES
# The global route is brought up to date for the nets that repair changes.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
detailed_placement
global_route -end_incremental
check_placement

# FILL
# Filler and decap cells go in before detailed routing, so that the router sees them.
filler_placement $fill_cells
global_connect
check_placement
write_db $pnr_dir/4_1_groute.odb

# DETAILED ROUTE
# Signal layers come from set_routing_layers, M2 to M7; pins on M1 are reached by the router's access vias.
detailed_route \
  -output_drc $pnr_dir/reports/4_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules, so this reports and repairs nothing there.
check_antennas -report_file $pnr_dir/reports/4_route_antenna.rpt

write_db $pnr_dir/4_route.odb
estimate_parasitics -global_routing
report_stage 4_route
