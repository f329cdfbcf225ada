source [file dirname [info script]]/common.tcl

load_stage $pnr_dir/2_place.odb
set_layers
set_dont_use $dont_use_cells

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the flops.
# They are taken off here and hung on the register tree once it is built.
set sram_clocks {}
foreach pin [get_pins -of_objects [get_cells -filter "is_memory"]] {
  if {[get_property $pin is_clock]} {
    set iterm [sta::sta_to_db_pin $pin]
    lappend sram_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $sram_clocks]"

# GATE SIZES
# A gate drives the subtree below it, and its clock pin sits that much earlier than the flops. The kit's
# ICGx1 took 120 ps into two tree buffers, so gates with a larger fan-out get stronger cells.
set block [ord::get_db_block]
set resized 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^ICGx1_ASAP7_75t_} [$master getName]]} {
    continue
  }
  set sinks [llength [[[$inst findITerm GCLK] getNet] getITerms]]
  if {$sinks > 32} {
    set size ICGx4_ASAP7_75t_L
  } elseif {$sinks > 8} {
    set size ICGx2_ASAP7_75t_L
  } else {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $size]
  incr resized
}
puts "Clock gates resized: $resized"

# CLOCK TREE
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets

# SRAM CLOCK PINS ON THE REGISTER TREE
# The SRAM views want 50 ps of hold on every input, and their inputs come from flops a few cells away.
# Each SRAM therefore hangs, through a buffer of its own, on the register-tree net within reach whose
# arrival is closest to 80 ps before the mean flop arrival. Its own buffer and wire take about 30 ps of
# that, and its read data leave earlier too.
proc register_tree_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|CKINV|INV)} $master]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_location {net} {
  set driver [net_driver $net]
  if {$driver ne ""} {
    return [[$driver getInst] getLocation]
  }
  foreach bterm [$net getBTerms] {
    return [list [[$bterm getBBox] xMin] [[$bterm getBBox] yMin]]
  }
}

proc net_arrival {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return 0.0
  }
  set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

estimate_parasitics -placement
set_propagated_clock [all_clocks]
report_worst_slack -max
set flop_arrivals {}
foreach cell [get_cells *] {
  if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
    lappend flop_arrivals [get_property [get_pins -of_objects $cell -filter "name == CLK"] arrival_max_rise]
  }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
set tap_target [expr {$mean_arrival - 80.0}]
set reach [ord::microns_to_dbu 60]
puts [format "Mean flop clock arrival %.1f ps, SRAM tap target %.1f ps" $mean_arrival $tap_target]

set sram_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set sram_nets [dict create]
set tree_nets [dict create]
foreach entry $sram_clocks {
  lassign $entry iterm root
  set macro [$iterm getInst]
  if {![dict exists $sram_nets [$macro getName]]} {
    if {![dict exists $tree_nets [$root getName]]} {
      dict set tree_nets [$root getName] [register_tree_nets $root]
    }
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_error 1e12
    set nearest $root
    set nearest_distance 1e12
    foreach net [dict get $tree_nets [$root getName]] {
      lassign [driver_location $net] net_x net_y
      set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $net
        set nearest_distance $distance
      }
      set error [expr {abs([net_arrival $net] - $tap_target)}]
      if {$distance <= $reach && $error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best eq ""} {
      set best $nearest
    }
    set number [dict size $sram_nets]
    set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$number]
    set net [odb::dbNet_create $block sram_clock_$number]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[driver_location $best]
    $buffer setPlacementStatus PLACED
    dict set sram_nets [$macro getName] $net
    lassign [driver_location $best] net_x net_y
    puts [format "  %-50s from %-34s %6.1f ps %6.1f um away" [$macro getName] [$best getName] \
      [net_arrival $best] [ord::dbu_to_microns [expr {abs($net_x - $x) + abs($net_y - $y)}]]]
  }
  $iterm connect [dict get $sram_nets [$macro getName]]
}
global_connect

# Long SRAM clock wires get buffers of their own
estimate_parasitics -placement
repair_clock_nets

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which only the built tree gives.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage 3_cts_built

# SETUP AND HOLD REPAIR
# Setup at SS first, then hold at FF, then setup again for what the hold buffers cost. Hold repair that
# weighs setup made no progress in 20 minutes on 7,800 endpoints, so it may ignore setup here.
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100

# HOLD DELAY CELLS
# The platform's dont-use list bars every *xp* cell, the kit's HB delay buffers among them, so hold repair
# chained RVT BUFx2 cells of about 13 ps each at FF: 10,956 of them on 3,394 endpoints in R14, about 48,000 um
# of added half-perimeter wire. HB4xp67 gives about 34 ps at FF in 1.4 times BUFx2's area, which is the best
# delay for its area in the kit. The RVT delay cells are freed for hold repair alone and barred again after it,
# so that no other repair uses them as buffers.
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R \
  */HB4xp67_ASAP7_75t_R}]
if {[llength $hold_cells] == 0} {
  error "no HB delay cells in the libraries"
}
set instances_before [dict create]
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] 1
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10 -max_buffer_percent 30 -allow_setup_violations
set_dont_use $hold_cells
set hold_masters [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $instances_before [$inst getName]]} {
    dict incr hold_masters [[$inst getMaster] getName]
  }
}
puts "Cells added by hold repair, by master:"
dict for {master count} $hold_masters {
  puts [format "  %-28s %6d" $master $count]
}

repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement
report_stage 3_cts
report_clock_skew
write_db $pnr_dir/3_cts.odb
