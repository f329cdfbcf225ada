# Kochia-SPL

Kochia-SPL is the header scratchpad loader and packet dispatcher of a 400G SmartNIC, one per cluster of eight RV32
handler cores. Headers arrive on a 256-bit AXI4-Stream with a packet-buffer handle. A dispatch scoreboard picks a core
and a free slot, the first 128 bytes go into a 16 KB scratchpad of eight 256 x 64 banks, and a descriptor is posted to
the core's event ring. Cores load headers through their own 64-bit ports and pull payload through a 256-bit AXI4 read
master into the same banks. Configuration sits on AHB-Lite at the fabric clock. The block is one flat ASAP7 design,
`kochia_spl`, at 900 MHz, with about 51,000 synthesized cells and eleven SRAM macros.

<img src="runs/images/r25_final.png" width="480" alt="Final layout of run R25 with a legend of units: core ports north, the bank row in the middle, bank controls south of it, header ingress and payload engine along the south edge">

The specification is `doc/specification.rst`, the port and register contract `doc/interface.rst`, the integration
notes for the cluster owner `doc/integration.rst`, and the findings of the reviews with the runs that cover them
`doc/design_review.rst`. Run records are in `runs/`.

## Status

**The block is not signed off.** The last sign-off run is R25: a clean build folder at ae06440 through the router,
the swap ECO and the final database (`make build/pnr/4_eco.odb` and the final stage), then `make signoff
SIGNOFF_FLAGS=--record` at 600c2b9 on the same folder, whose content stamps all matched. Its verdict is SIGNOFF
FAIL with 21 checks passed. R25 carries the RTL and constraints of ae06440. Control-page loads issue in every
cycle and return at edge n+4, and the `hresetn` exceptions end at its synchronizer's set and reset pins, so its
synchronous path to the AHB address-phase registers keeps the ordinary `hclk` input budget.

In R25's sign-off run these checks pass: lock, rebuilt, placement, size, structure, design, bench, crossings, equiv,
coverage, parasitics, corners, power, macros, gatesim, drc (62 of 308 windows), rtl, mutants, constrained,
exceptions and sdc. Routing (no violation) and lvs (no short) now pass too, and `runs/signoff.csv` holds R25's
figures, so their three pending rows are gone. Failed or open:

- grid: one clock buffer from `repair_clock_nets` has its supply pins on no net, and `ir` stops on it.
- goals: the die is 213.7 x 135.5 um, 28,969 um2 against the specification's 28,600. The second control-word
  register added cell area, and the core was still sized at 54%.
- slack: setup -219.44 ps at SS (1,405 endpoints, -63.1 ns in all), into bank 4's SRAM write enable through routed
  slew. Output setup misses by 129.3 ps on core 0's event outputs, and recovery by 73.5 ps from `rst_n` into its
  synchronizer (a BUFx2 input buffer on 39.8 fF). Hold misses by 46.4 ps at SS, 39.1 ps at TT and 33.6 ps at FF on
  the core port inputs.
- electrical: 1,293 pins over 0.32 ns of slew at SS (up to 0.506 ns), 166 at TT, 178 at FF, and 6 or 7 over the
  capacitance limit.
- clocks: clock slew up to 363.3 ps at TT against 60 ps (92 pins), and port skew 68.1 ps against 55.6 ps at SS
  (372 of 3,101 port registers).

The flow of c293bd9 takes up the new failures: the core at 55%, the supplies joined after the last clock buffer,
and 20% slew and capacitance margins in the electrical repair after global route. The final stage stops on any
supply pin off its net, and it stops so on R25's database. R27 lays out that flow with the RTL of 6c436e8, in which
`ahb_hreadyout` is high while `hresetn` is low, from a clean build folder at e895742: the die is 211.9 x 134.2 um,
28,434 um2 by the floorplan script; the tree stage ended at setup -13.99 ps and hold -30.90 ps, and global route
without overflow after 16 extra iterations, and the router with no violation after 16 passes in 2 hours 54
minutes (routed setup -297.06 ps and hold -49.96 ps before the swap ECO; R27 record). The final stages and sign-off
of R27 are running. R26, the same flow on the RTL before 6c436e8, was stopped in its router and is not resumed. No figure in
this README comes from R27 except those named so.

The project's own checks on R25's final netlist pass: four-state reset, Vt mix (16.6% SLVT), clock gating (98.2%),
SRAM idle enables (0%), the idle and quarter power ratios (13.9% and 37.0% of full load at TT, estimates), scan
shift (12 of 12 chains, 11,274 flops) and utilization with skew (60.0%; clk skew 322 ps, insertion 399 to 599 ps at
SS on the extracted wires). BIST on the final netlist passes with a fault seen in every macro (zero-delay), and
`make views-check` passes on R25's views.

The RTL is that of 6c436e8, the frozen RTL of 5d539aa with the three changes after the freeze that its
specification note records; R25 carries the first two. `make ci` passed on a clean clone of d463aa1 (5 passed, 0
failed). This README's R25 figures come from the build at ae06440 and the sign-off run at 600c2b9. Figures that rest on the SRAM models are estimates.

| target | specification | measured | run |
|---|---|---|---|
| header rate | at most 4.0 cycles a header (225 Mpps) | 4.00 | bench `workload`, R25 `signoff` bench |
| load latency without conflict | within 5 cycles | 4 cycles, control-page loads back to back included | bench runs `idle`, `conflicts`, `control_loads` at 4fbf303 |
| setup, core clock | 1.111 ns at SS, 0.63 V, 100 C with OCV | -219.44 ps on the final layout (1,405 endpoints, TNS -63.1 ns; core 7's entry address into bank 4's write enable through routed slew), after 3,061 threshold swaps from -288.55 ps; output setup -129.3 ps, recovery -73.5 ps (`rst_n`) | R25 `signoff` slack; R25 route stage |
| hold | at FF, 8 ps uncertainty | -33.6 ps at FF (367 endpoints), -46.4 ps at SS (82), -39.1 ps at TT (95), all on the core port inputs | R25 `signoff` slack |
| synthesized logic cells | about 50,000 | 47,367 at STORE_DEPTH 6 (45,562 in R01) | R25 synthesis at ae06440 |
| SLVT share | at most 28% of cells | 16.6% | R25 final netlist, `make vt-mix` |
| flops behind clock gates | at least 90% | 98.2% | R25 final netlist, `make clock-gating` |
| idle standard-cell power | at most 15% of full load, at TT | 13.9% at TT (estimate, with the SPEF); R24: 21.1% at SS, reported only | R25 final layout, `make power`; R24 `make power-table` |
| quarter-load standard-cell power | at most 40% of full load, at TT | 37.0% at TT (estimate); R24: 41.6% at SS, reported only | R25 final layout, `make power`; R24 `make power-table` |
| SRAM enables in idle | at most 2% of cycles for each macro | 0% of the idle window | R25 final netlist, `make sram-idle` |
| static IR drop | at most 2.4% at the workload's power (3% at 1.25 times) | R25: not measured, the run stops on a buffer without supplies; R24: VDD 2.49% (estimate, SRAM power by model), VSS passes, VDD 3.09% at 1.25 times full load at SS | R25 `signoff` ir; R24 `signoff --only ir` and `make power-table` |
| outline | at most 28,600 um2, 1.6:1 at about 54% of cells and macros over the core | 213.7 x 135.5 um, 28,969 um2, 1.58:1 at 54%; the flow now sizes 211.9 x 134.2 um, 28,434 um2 at 55% | R25 `signoff` goals; R27 floorplan at e895742 |
| slew and capacitance | within the limits of the Liberty views and the SDC | 1,293 pins over 0.32 ns at SS (up to 0.506 ns), 166 at TT, 178 at FF; 6 or 7 over capacitance | R25 `signoff` electrical |
| clock skew and insertion | measured | clk 322 ps, insertion 399 to 599 ps; hclk 185 ps, 149 to 199 ps (SS, extracted wires); clock slew 363.3 ps at TT against 60 ps, port skew 68.1 ps against 55.6 ps | R25 final layout, `make utilization-skew`; R25 `signoff` clocks |
| routing overflow | none | none after 14 extra iterations (41.8%, 1,081,995 um) | R25 global route |
| detailed-route violations | none | 0 in sign-off's count, after the router's 21 passes (3 h 24 min); lvs without a short; drc passes on 62 of 308 windows | R25 `signoff` routing, lvs and drc; R25 router |
| scan | every chain shifts | 12 of 12 chains, 11,274 flops | R25 final netlist, `make scan-shift` |
| BIST on the final netlist | every macro, fault seen | clean run passes, the injected faults reported on all eleven macros (zero-delay) | R25 final netlist, `make bist-netlist` |
| mutants | 85% of all, 70% in control logic | 28 of 30, 19 of 20 | R25 `signoff` mutants |
| coverage | 90% of lines and branches | 99.8% and 99.4% | R25 `signoff` coverage |

Closed: the specification, interface, integration notes and review tables; the protocol models (`make model`); the full
RTL with STORE_DEPTH 6 and its three changes after the freeze (the port-facing gate enables, proved equal by `make
formal`, the second control-word register, with control-page loads one a cycle at n+4, and `ahb_hreadyout` high
while `hresetn` is low, checked at every `hclk` edge of the reset by `reset_fabric`); the testbench with all
twelve runs passing, mutants and coverage, all in CI; mutant survivors 5 and 24 proved to change no port (`make
formal`); the `hresetn` exceptions narrowed to its synchronizer (its address-phase path meets setup and hold on R25's
routed, extracted database in both modes, and no `hresetn` path is among sign-off's misses); placement, clock tree,
global route without overflow, the router to zero violations with routing, lvs and drc passing in sign-off, the swap
ECO, GDS and the hand-off views (R25); the views' load test (`make views-check`, on R25's views); the power, IR and
BIST scripts (`make power-table`, `make bist-netlist`); the clock tree picture (`make pnr-clock-image`).

Open:

- The outline. R25's die is 28,969 um2 against 28,600. The flow of c293bd9 sizes the core at 55%, which gives
  28,434 um2 in R27, and joins the supplies of the last clock buffers (the grid and ir failures). R27 has not yet
  been signed off.
- Setup -219.44 ps at SS on R25's final layout, through routed slew into the SRAM write enables and the entry ready
  registers. About 1,100 ps of these paths is logic (R23 and R25 records). The flow of c293bd9 keeps 20% slew and
  capacitance margins in the electrical repair after global route, against R25's 1,293 routed slew misses, and that
  repair also covers the `rst_n` input buffer behind the recovery miss. Its effect is not yet measured.
- Hold -33.6 ps at FF and -46.4 ps at SS on the core port inputs. At the tree stage the last setup repair removes or
  speeds up hold cells there, and a trial that kept them met hold (+5.05 ps) but left setup at -66.51 ps on the same
  inputs (R25 record).
- The ECO with new cells after routing. Its repair runs (R25 trial: setup -219.44 to -108.54 ps, hold -48.02 to
  -8.33 ps with 510 delay cells), but its router's first pass counted 1,176,542 violations at 30% of the die, as in
  R09 and R24, so the chain runs with the stage off (`ECO_CELLS=0`).
  A probe that removed the wires of only 20 nets and changed no cell counted 571 at that point, on the
  database before the swaps as after them, and joining the new cells' supplies before the router changed nothing.
  Kept as routed, the neighbouring flops' clock nets changed nothing either: the first pass ended at 3,252,556
  violations with connectivity breaks on 8,186 nets that the ECO left as routed, whose wires and guides cover their
  pins on the database before the router (R25 record). The cause is not yet known.
- The router's time: 3 hours 24 minutes in R25 against the goal of about two.
- Static IR drop on VDD: 2.49% against 2.4% in R24 (estimate), worst in the cell row just north of the bank row; R25
  has no figure.
- The clock tree: clock slew 363.3 ps at TT against 60 ps on a leaf net of 13 registers over 85 um, port skew 68.1 ps
  against 55.6 ps, clk skew 322 ps at SS over all sinks, and about 2,000 hold cells.
- Mutant 95 (the status sink's acknowledge inverted) survives. It only delays the status capture by one `hclk`
  edge, the same as a legal three-edge crossing, so no test that follows the specification can kill it.
- The power ratios are held at TT. At SS and 100 C the ratios are 21.1% and 41.6% (R24, reported only).
- BIST on the netlist is zero-delay: Icarus cannot compile the bench and Verilator applies no SDF.
- The ring fault of the BIST fault run finds its memory by the instance name `g_memory[0]`, so a renamed instance
  would make that run fail.

## Building

The project needs these installed tools: the `signoff` command, which is the project's sign-off, OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
The protocol models need Debian's `rumur` package.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants on the RTL, the reference model's test, the flow through global placement with its checks, the early sign-off and the floorplan check |
| `make synth` | synthesis to `build/synth/kochia_spl.v` |
| `make pnr-place` | floorplan, power grid, pins, scan and placement |
| `make pnr-clock-image` | the clock tree stage and a picture of its nets and register arrivals at SS |
| `make views` | the hand-off views from the final database: GDS, netlist, SPEF, LEF, Liberty for SS, TT and FF, and the SDC of both modes at each corner |
| `make views-check` | loads the LEF and Liberty under a one-instance top, as the cluster will, and checks pins, layers, arcs and corners |
| `make power-table` | power by class for idle, quarter and full load at SS and TT, static drop per rail for each load and at 1.25 times full load, and the drop map, on the final layout |
| `make bist-netlist` | BIST on the final netlist (zero-delay): the clean run, the bench's fault run and a fault in every macro |
| `make formal` | k-induction proofs of the port-facing gate enables and of mutant survivors 5 and 24, about 2 minutes on 4 jobs, outside CI |
| `make signoff` | everything to GDS and the views, with the router's search-and-repair to its end and the threshold-swap ECO on the routed database, then `signoff run` in both modes and `make checks` on the final netlist, outside CI |
| `make signoff ECO_CELLS=1` | the same with the ECO with new cells after the swaps (setup and hold repair, then an incremental route), whose router does not yet converge (R24, R25 trial) |
| `make signoff ROUTE_END_ITER=0` | the same with the router's initial pass only, about 4 hours (R10) |
| `make model` | the Murphi protocol models, outside CI |
| `make checks` | the project's own checks on a netlist: four-state reset, Vt mix, clock gating, SRAM enables, power, scan shift |

`build/` holds every result and is never committed. Each stage reruns when the content of its inputs changes. A value
of `ROUTE_END_ITER` on make's command line is not part of the content stamps, so remove `build/pnr/4_route.odb`
when changing it; the same holds for `ECO_CELLS` and `build/pnr/4_eco_cells.odb`.

Two ECO scripts on a routed database stay in the tree outside the default chain and CI. `flow/eco_cells.tcl` (with
`flow/eco_cells.sh`) runs only with `ECO_CELLS=1` and last ran at 600c2b9 on R25's database, as a trial whose router
was stopped at 30% of its first pass (R25 record). `flow/eco_reroute.tcl` is in no make rule and last ran at 5aaa898
on R10's database (R11). R27's layout needs neither: it is a new run of the whole flow, not an ECO.
