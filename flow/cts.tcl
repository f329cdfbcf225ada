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

# CLOCK TREE
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own beside the driver of the nearest leaf net of its clock that feeds
# flops directly. Its wire then loads that buffer alone, so the flops on the leaf keep their arrival.
proc register_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[regexp {^(BUF|CKINV|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        set registers 1
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    return [list [[$bterm getBBox] xMin] [[$bterm getBBox] yMin]]
  }
}

set block [ord::get_db_block]
set sram_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set sram_nets [dict create]
foreach entry $sram_clocks {
  lassign $entry iterm root
  set macro [$iterm getInst]
  if {![dict exists $sram_nets [$macro getName]]} {
    lassign [$iterm getAvgXY] found x y
    set best $root
    set best_distance 1e12
    foreach leaf [register_leaf_nets $root] {
      lassign [driver_location $leaf] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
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
    puts [format "  %-50s from %-30s %6.1f um away" [$macro getName] [$best getName] \
      [ord::dbu_to_microns $best_distance]]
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

# HOLD REPAIR
# Hold is repaired against FF, with the SRAM views' 50 ps of hold on every input. Setup is not repaired
# here: its worst endpoints are clock gate enables whose logic is longer than the cycle and scan enable
# paths held to the crossing bound, which no resizing mends, and repair spent minutes an iteration on them.
# For the same reason hold repair may not weigh setup: checking it, the repair made no progress in 20 minutes.
repair_timing -hold -hold_margin 5 -max_buffer_percent 30 -allow_setup_violations
detailed_placement
check_placement
estimate_parasitics -placement
report_stage 3_cts
report_clock_skew
write_db $pnr_dir/3_cts.odb
