source [file dirname [info script]]/common.tcl

# METAL-FREE ECO ON THE ROUTED DATABASE
# Setup repair by threshold swaps alone: the kit's L, R and SL cells share their footprint and pins, so a swap
# needs no new placement or routing, only a new GDS. Hold repair, which adds cells, follows in flow/eco_cells.tcl.
# flow/eco_reroute.tcl, which also added tie cells and buffers on R08, did not route (run R09) and is not in the chain.

set ::clock_tree_built 1
load_stage $pnr_dir/4_route.odb
set_layers
set_dont_use $dont_use_cells

# PARASITICS OF THE ROUTED WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr_dir/4_eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $pnr_dir/4_eco_before.spef
}
# The port budgets count from the mean clock arrival, which the SDC measures when it is read. Read before the
# parasitics, it takes the tree without its wires, and every input port then missed hold at FF (2,566
# endpoints, -60 ps, in run R09), so it is read again.
read_constraints
report_stage 4_eco_before

# SETUP REPAIR BY THRESHOLD SWAPS
# Each endpoint is tried at most ECO_SETUP_PASSES times, so that the stage ends; what is left stands in the
# report. The swaps stay within the footprint, so the placement and wires are unchanged.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set net_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set net_pins [$net getName] [lsort $pins]
}
# The clock tree stays as built: the repair swapped the tree's root and eight trunk buffers to SL in run R09,
# which moves the arrivals that the tree stage balanced and that the port budgets count from.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      $inst setDoNotTouch 1
    }
  }
}
# A cell swap reports its nets to the global router, which must be set up for it (without, the swap crashed
# OpenROAD in grt::GlobalRouter::addDirtyNet in run R09). The incremental route is never closed, since closing
# it removed the wires of the 1,696 nets on swapped cells (R09): this session writes only the list of swaps,
# and flow/eco_apply.py makes them in a database that no router touches.
global_route -start_incremental
# With the swap move alone, the last-gasp phase still sized five flops up and swapped the pins of six gates in
# run R09, so that phase and pin swaps are off.
repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_last_gasp \
  -setup_margin 0 -repair_tns 100 -max_passes $::env(ECO_SETUP_PASSES)

# The placement, the wires and the pins must be as routed. A resize to another size is put back; a new or lost
# cell, or a net whose pins changed, stops the stage.
set swapped 0
set reverted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco: new instance $name; this stage adds no cells"
  }
  set was [dict get $before $name]
  set now [[$inst getMaster] getName]
  if {$was eq $now} {
    continue
  }
  # Flavours differ only in the suffix of the name: _ASAP7_75t_L, _R or _SL
  regsub {_ASAP7_75t_[A-Z]+$} $was "" was_size
  regsub {_ASAP7_75t_[A-Z]+$} $now "" now_size
  if {$was_size ne $now_size} {
    $inst swapMaster [[ord::get_db] findMaster $was]
    puts "eco: $name put back from $now to $was"
    incr reverted
  } else {
    incr swapped
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "eco: the instance count changed"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {[lsort $pins] ne [dict get $net_pins [$net getName]]} {
    error "eco: the pins of net [$net getName] changed"
  }
}
puts "eco: $swapped cells swapped to another threshold, $reverted resizes put back"

report_stage 4_eco

# SWAP LIST
set list [open $pnr_dir/4_eco_swaps.txt w]
foreach inst [$block getInsts] {
  set was [dict get $before [$inst getName]]
  set now [[$inst getMaster] getName]
  if {$was ne $now} {
    puts $list "[$inst getName] $was $now"
  }
}
close $list
