source [file dirname [info script]]/common.tcl

read_db $pnr_dir/1_2_macros.odb

# ROWS AND TAPS
# ASAP7 needs a tap within 30 um along each well; a 25 um spacing and a tap at each row end keep every
# cell inside that, short rows beside macros included.
set halo $::env(MACRO_HALO)
tapcell \
  -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $halo \
  -halo_width_y $halo

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, lower straps on M5 and M6, sparse M7 straps that leave most M7 tracks to signals,
# and a dense M8 and M9 mesh under the bumps. M9 runs north-south, so every bump column has straps of both nets,
# and its straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at twice the M6 pitch: every M5 strap takes a rail-to-strap stack in every row of its net, and after R15's
# initial routing pass a quarter of the M3, V3 and M4 violations sat in the 0.54 um under the straps. 10.8 um
# halves the stacks, and a rail then runs up to 5.4 um to the nearest stack of its net.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
# One cut a level from the rails to M5. The stock three-cut stacks put a 90 nm M3 pad across four tracks at
# every rail under every strap, and 28% of R11's M3 and M4 routing violations sat in that tenth of the pitch.
add_pdn_connect -grid core -layers {M2 M5} -max_columns 1
add_pdn_connect -grid core -layers {M5 M6}
# Stock V6 arrays stand 34 nm apart where the rules want 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The SRAM supply pins are horizontal M4 bars across each macro; M5 straps over the macro join them to M6.
# The core grid's straps stop this far from each macro, half the placement halo. At the full halo they ended 0.5 um
# above the VDD rail of the first row north of the bank row, so that rail had 8 stacks to M5 where its neighbours
# have 20 to 24, and took its current along the rail: the worst VDD drop of R24 and R27 lay in that row. At half the
# halo the straps reach that rail (24 stacks); their new ends lie over the halo, where no cell is placed.
set strap_halo [expr {$halo / 2.0}]
define_pdn_grid -name macros -macro -default -voltage_domains CORE \
  -halo [list $strap_halo $strap_halo $strap_halo $strap_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

write_db $pnr_dir/1_3_pdn.odb
