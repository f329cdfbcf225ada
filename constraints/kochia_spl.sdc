set_units -time ps -capacitance fF

# MODE
# func and shift are the sign-off modes. flow is func with scan_en left free,
# so that the flow also repairs hold on the shift paths.
if {[info exists ::env(KOCHIA_MODE)]} {
  set mode $::env(KOCHIA_MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  error "kochia_spl.sdc: set KOCHIA_MODE or SIGNOFF_MODE to func, shift or flow"
}
if {$mode ni {func shift flow}} {
  error "kochia_spl.sdc: unknown mode $mode"
}
set shift [expr {$mode eq "shift"}]

# CLOCKS
set clk_period [expr {$shift ? 10000 : 1111}]
set hclk_period [expr {$shift ? 10000 : 2500}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST PINS
if {$mode eq "func"} {
  # Functional mode holds the scan enable low
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode keeps clock gates and reset synchronizers in use
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Scan shift selects the scan inputs of every flop
  set_case_analysis 1 [get_ports scan_en]
  # Scan shift forces clock gates on and takes the reset from its port
  set_case_analysis 1 [get_ports test_mode]
} else {
  # The flow times functional paths with clock gates and reset synchronizers in use
  set_case_analysis 0 [get_ports test_mode]
  # scan_en is held in both sign-off modes and changes only between shift bursts, so its
  # fan-out is bounded by the shift period here. Timed at the core clock, repair would size
  # its tree for paths that never run at that rate.
  set_max_delay 10000 -from [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers once the tree is
# built. Scan shift holds every port to 40% of its clock.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# Input hold is repaired without a margin. With 40 ps (the loss that R10's routed port paths showed), R15's
# clock tree stage left 704 input paths short at FF, since some port registers' clocks arrive 82 ps after the
# mean arrival that the budgets count from and their setup budgets leave no room for more delay; without it, 42.
# What routing costs is repaired on the routed and extracted database (flow/eco_cells.tcl).
set input_hold_margin 0

proc port_delays {outside delay inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $delay $inputs
    set_input_delay {*}$outside -min [expr {-$::input_hold_margin}] $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# CORE PORTS
set core_delay [expr {$shift ? 0.4 * $clk_period : 722}]
port_delays $clk_outside $core_delay \
  [get_ports {core_req_valid* core_req_write* core_req_addr* core_req_wdata*}] \
  [get_ports {core_req_ready* core_rsp_valid* core_rsp_data* core_event*}]

# HEADER STREAM
set header_delay [expr {$shift ? 0.4 * $clk_period : 444}]
port_delays $clk_outside $header_delay \
  [get_ports {hdr_tvalid hdr_tdata* hdr_tkeep* hdr_tlast hdr_tuser*}] \
  [get_ports hdr_tready]

# AXI4 READ
set axi_delay [expr {$shift ? 0.4 * $clk_period : 555}]
port_delays $clk_outside $axi_delay \
  [get_ports {axi_arready axi_rvalid axi_rdata* axi_rid* axi_rresp* axi_rlast}] \
  [get_ports {axi_arvalid axi_araddr* axi_arid* axi_arlen* axi_arsize* axi_arburst* axi_rready}]

# AHB-LITE
set ahb_delay [expr {$shift ? 0.4 * $hclk_period : 1100}]
port_delays $hclk_outside $ahb_delay \
  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}] \
  [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]

# TEST PORTS
# Scan chain 11 holds the hclk flops and the other chains the clk flops
port_delays $clk_outside [expr {0.4 * $clk_period}] \
  [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}] \
  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
port_delays $hclk_outside [expr {0.4 * $hclk_period}] [get_ports {scan_in[11]}] [get_ports {scan_out[11]}]

# RESETS
port_delays $clk_outside [expr {0.4 * $clk_period}] [get_ports rst_n] {}
port_delays $hclk_outside [expr {0.4 * $hclk_period}] [get_ports hresetn] {}
# rst_n is asserted asynchronously and released through its synchronizer.
# The bound keeps its wire to the synchronizers, and in test mode to every
# flop, within one core period.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# No hold or removal check from an asynchronous reset port
set_false_path -hold -from [get_ports rst_n]
# hresetn also resets the AHB address-phase registers synchronously and ends the
# reset-exit wait of ahb_hreadyout; those paths keep the ordinary input and output
# budgets, so only its synchronizer pins are eased
set hreset_async [get_pins {u_hreset_sync.u_stage_*/SETN u_hreset_sync.u_stage_*/RESETN}]
if {[llength $hreset_async] != 4} {
  error "kochia_spl.sdc: expected the four set and reset pins of u_hreset_sync, found [llength $hreset_async]"
}
# hresetn is asserted asynchronously at its synchronizer and released through it,
# bounded like rst_n within one fabric period
set_max_delay -ignore_clock_latency $hclk_period -from [get_ports hresetn] -to $hreset_async
# No hold or removal check at the asynchronous pins of the synchronizer
set_false_path -hold -from [get_ports hresetn] -to $hreset_async

# CLOCK CROSSINGS
# Configuration into clk is a snapshot held stable by the request and
# acknowledge handshake and sampled only after the synchronized request. One
# core period keeps the data well inside the two synchronizer stages.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks hclk] -to [get_clocks clk]
# clk and hclk are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Status into hclk is a snapshot held stable by its handshake in the same way,
# bounded by one core period
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks hclk]
# clk and hclk are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
