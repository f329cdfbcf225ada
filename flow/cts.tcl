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

# LONG CLOCK WIRES
# The tree builder cuts a gated clock's sinks into leaves of at most 15 sinks whatever their span, and its own wire
# repair stops at 151 um: R27's header ingress first-beat leaf ran 309 um routed, to registers from x = 15 to 168 um,
# with 350 ps of slew at TT. Clock nets longer than 60 um get buffers. On R27's placement this put 56 buffers in 39
# nets and took that leaf's registers from 157 to 43 ps of estimated slew at SS, 15 ps later; at 40 um it put 144
# buffers in 82 nets and made them 62 ps later.
estimate_parasitics -placement
set_propagated_clock [all_clocks]
repair_clock_nets -max_wire_length 60

# CLOCK LEAF BALANCING
# The tree builder balances the sinks below each clock gate, but the gated subtrees and the ungated leaves end
# up far apart: R14's register arrivals after the tree spread from 427 to 594 ps at SS, and the routed estimate
# of R15 charged its worst setup path 172 ps of that spread. These procedures find the leaf drivers of a clock
# (the buffers and gates whose output nets reach register clock pins), time them, and put delay buffers in
# front of the highest subtrees whose leaves all arrive early against a window taken from the leaves' own
# arrivals. Late leaves are reported and left as they are.

# Leaf drivers below a clock net: a dict of driver instance name to the register clock pins that it drives
proc clock_leaves {root} {
  set leaves [dict create]
  set pending [list $root]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[regexp {^ICG} $master] && $pin eq "CLK"} {
        set output [$inst findITerm GCLK]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[regexp {^(SDF|DFF|ASYNC)} $master] && $pin eq "CLK" && $driver ne ""} {
        dict lappend leaves $driver "[$inst getName]/CLK"
      }
    }
  }
  return $leaves
}

# Mean register clock arrival (max, rise) of each leaf, in ps
proc leaf_arrivals {leaves} {
  set arrivals [dict create]
  dict for {driver pins} $leaves {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    dict set arrivals $driver [expr {$sum / [llength $pins]}]
  }
  return $arrivals
}

# The clock input of a leaf driver
proc leaf_input {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^ICG} $master]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# Quantile of the register arrivals, each leaf weighted by its register count
proc weighted_quantile {leaves arrivals quantile} {
  set pairs {}
  set total 0
  dict for {driver pins} $leaves {
    lappend pairs [list [dict get $arrivals $driver] [llength $pins]]
    incr total [llength $pins]
  }
  set count 0
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair arrival weight
    incr count $weight
    if {$count >= $quantile * $total} {
      return $arrival
    }
  }
  return [lindex [lsort -real -index 0 $pairs] end 0]
}

proc arrival_summary {label leaves arrivals} {
  set values {}
  dict for {driver pins} $leaves {
    foreach pin $pins {
      lappend values [dict get $arrivals $driver]
    }
  }
  set values [lsort -real $values]
  set count [llength $values]
  puts [format "%s: %d leaves, %d registers, leaf means %.1f to %.1f ps, 5%% %.1f, 50%% %.1f, 95%% %.1f ps" \
    $label [dict size $leaves] $count [lindex $values 0] [lindex $values end] \
    [lindex $values [expr {int(0.05 * $count)}]] [lindex $values [expr {int(0.5 * $count)}]] \
    [lindex $values [expr {int(0.95 * $count)}]]]
}

# Clock tree nodes below a net: a dict of driver instance name to the tree drivers on its output net
proc clock_children {root leaves} {
  set children [dict create]
  set pending [list [list "" $root]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] parent net
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([regexp {^(BUF|HB)} $master] && $pin eq "A") || ([regexp {^ICG} $master] && $pin eq "CLK")} {
        dict lappend children $parent [$inst getName]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$inst getName] [$output getNet]]
          }
        }
      }
    }
  }
  return $children
}

# Lowest and highest leaf mean below each node, from the leaves up
proc subtree_range {node children arrivals range_name} {
  upvar $range_name range
  set low 1e9
  set high -1e9
  if {[dict exists $arrivals $node]} {
    set low [dict get $arrivals $node]
    set high $low
  }
  if {[dict exists $children $node]} {
    foreach child [dict get $children $node] {
      lassign [subtree_range $child $children $arrivals range] child_low child_high
      set low [expr {min($low, $child_low)}]
      set high [expr {max($high, $child_high)}]
    }
  }
  dict set range $node [list $low $high]
  return [list $low $high]
}

# Nodes that take a buffer this pass: the highest node whose whole subtree is early and stays within the window
# after one buffer's delay
proc early_nodes {node children range target tolerance delay} {
  lassign [dict get $range $node] low high
  if {$low >= $target - $tolerance} {
    return {}
  }
  if {$node ne "" && $high + $delay <= $target + $tolerance} {
    return [list $node]
  }
  set nodes {}
  if {[dict exists $children $node]} {
    foreach child [dict get $children $node] {
      lappend nodes {*}[early_nodes $child $children $range $target $tolerance $delay]
    }
  }
  return $nodes
}

# Put delay buffers in front of early subtrees, the highest subtree that takes one first. Each pass adds at most
# one buffer per subtree, so that no leaf overshoots the window; the parasitics are estimated again between
# passes. Leaves later than the window are reported and left as they are.
proc balance_clock_leaves {root_name quantile tolerance passes buffer_master delay} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  if {$master eq "NULL"} {
    error "clock_balance: no master $buffer_master"
  }
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    error "clock_balance: no net $root_name"
  }
  set leaves [clock_leaves $root]
  if {[dict size $leaves] == 0} {
    error "clock_balance: no leaves below $root_name"
  }
  estimate_parasitics -placement
  set arrivals [leaf_arrivals $leaves]
  arrival_summary "clock_balance $root_name before" $leaves $arrivals
  set target [weighted_quantile $leaves $arrivals $quantile]
  puts [format "clock_balance: window %.1f to %.1f ps (quantile %.2f, tolerance %.1f ps)" \
    [expr {$target - $tolerance}] [expr {$target + $tolerance}] $quantile $tolerance]
  set added 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set children [clock_children $root $leaves]
    set range [dict create]
    subtree_range "" $children $arrivals range
    set nodes [early_nodes "" $children $range $target $tolerance $delay]
    foreach driver $nodes {
      set inst [$block findInst $driver]
      set input [leaf_input $inst]
      set parent [$input getNet]
      set name "clock_balance_${added}"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      $input disconnect
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $net
      $input connect $net
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      incr added
    }
    if {[llength $nodes] == 0} {
      break
    }
    global_connect
    estimate_parasitics -placement
    set arrivals [leaf_arrivals $leaves]
    arrival_summary "clock_balance $root_name pass $pass ([llength $nodes] buffers)" $leaves $arrivals
  }
  set late {}
  dict for {driver pins} $leaves {
    set arrival [dict get $arrivals $driver]
    if {$arrival > $target + $tolerance} {
      lappend late [list $arrival $driver [llength $pins]]
    }
  }
  puts "clock_balance: $added buffers added, [llength $late] leaves later than the window:"
  foreach entry [lrange [lsort -real -decreasing -index 0 $late] 0 19] {
    lassign $entry arrival driver count
    puts [format "  %7.1f ps %4d registers %s" $arrival $count $driver]
  }
  return $added
}

estimate_parasitics -placement
set_propagated_clock [all_clocks]
# Window: from the 95th percentile of register arrivals down by 35 ps, and up by as much. On R15's tree database
# (a scratch session) this took the leaf means from 427 to 592 ps to 532 to 598 ps with 43 buffers; BUFx2 RVT
# adds about 24 ps at SS in front of a tree buffer. hclk's tree is left as built.
balance_clock_leaves clk 0.95 35.0 10 BUFx2_ASAP7_75t_R 26.0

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

# Long SRAM clock wires get buffers of their own
estimate_parasitics -placement
repair_clock_nets

# The supplies are joined only after the last clock buffer is in, since later connections skip kept
# cells (ODB-0383) and would leave a buffer of this stage without supply pins.
global_connect

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which only the built tree gives.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage 3_cts_built

# THE TREE STAYS AS BALANCED
# Without this, the setup repair below swapped 385 cells to faster thresholds in R18, the tree's root, trunk and
# delay buffers among them, after the balancing had set every leaf mean at 505.5 ps or later: 1,542 of 10,519
# registers then clocked before 490 ps, as early as 459.1 ps (R19 record). The tree's buffers are kept from
# resizing and threshold swaps from here on; the flag is saved in the database, so the route stage and the ECO
# stages keep them too. The clock gates are not flagged, since a flagged gate's enable pin cannot take a buffer
# (RSZ-3006 in repair_design); the dont-use list bars every ICG master, so no repair can resize a gate either.
set tree_cells [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set master [[$inst getMaster] getName]
      if {![regexp {^ICG} $master]} {
        $inst setDoNotTouch 1
      }
      dict set tree_cells [$inst getName] $master
    }
  }
}
puts "Clock tree cells kept as built: [dict size $tree_cells]"
proc tree_changes {tree_cells} {
  set block [ord::get_db_block]
  set changes {}
  dict for {name master} $tree_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend changes "$name removed"
    } elseif {[[$inst getMaster] getName] ne $master} {
      lappend changes "$name $master to [[$inst getMaster] getName]"
    }
  }
  return $changes
}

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
set changes [tree_changes $tree_cells]
if {[llength $changes] > 0} {
  error "the repairs changed [llength $changes] clock tree cells: [lrange $changes 0 9]"
}
detailed_placement
check_placement
estimate_parasitics -placement
report_stage 3_cts
report_clock_skew
write_db $pnr_dir/3_cts.odb
