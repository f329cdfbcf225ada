# Kochia-SPL

Kochia-SPL is the header scratchpad loader and packet dispatcher of a 400G SmartNIC, one per cluster of eight RV32
handler cores. Headers arrive on a 256-bit AXI4-Stream with a packet-buffer handle. A dispatch scoreboard picks a core
and a free slot, the first 128 bytes go into a 16 KB scratchpad of eight 256 x 64 banks, and a descriptor is posted to
the core's event ring. Cores load headers through their own 64-bit ports and pull payload through a 256-bit AXI4 read
master into the same banks. Configuration sits on AHB-Lite at the fabric clock. The block is one flat ASAP7 design,
`kochia_spl`, at 900 MHz, with about 51,000 synthesized cells and eleven SRAM macros.

<img src="runs/images/r24_final.png" width="480" alt="Final layout of run R24 at the specification's outline with a legend of units: core ports north, the bank row in the middle, bank controls south of it, header ingress and payload engine along the south edge">

The specification is `doc/specification.rst`, the port and register contract `doc/interface.rst`, the integration
notes for the cluster owner `doc/integration.rst`, and the findings of the reviews with the runs that cover them
`doc/design_review.rst`. Run records are in `runs/`.

## Status

**The block is not signed off.** The RTL and constraints changed at ae06440, after the last sign-off run (R24):
control-page loads now issue in every cycle and return at edge n+4 like scratchpad loads (testbench run `control_loads`,
which fails on the RTL before it), and the exceptions on `hresetn` now end at the set and reset pins of its
synchronizer, so that its synchronous path to the AHB address-phase registers keeps the ordinary `hclk` input budget
with setup and hold checks. R25 lays out that RTL and those constraints in a clean build folder (R25: the router ended
with no violation after 21 passes in 3 h 24 min; routed and extracted, before the swap ECO, setup -288.55 ps and hold
-48.02 ps, and the `hresetn` paths meet setup and hold in both modes, hold +14.1 ps at FF in `func` and +15.2 ps in
`shift`; the swap ECO then took setup to -219.44 ps). Its GDS, views and sign-off are still to run, so every
layout figure below except R25's is R24's, of the RTL and constraints before ae06440.

R24 is the first sign-off run on a routed layout at the specification's outline (211.9 x 134.2 um):
`make -j4 signoff` (`ECO_CELLS` at its default of 0) in the working build at commit 6ff1ae9, on R23's routed
database, with the stamps of the stages up to the swap ECO held old (`make -o`), so it is not a clean build. The
chain behind it: R20's tree database (the tree stage of 99c1dbc on R19's placement), R21's global route, R23's
router (the router stage of 1017a16, stopped after thirteen passes by `ROUTE_END_ITER=13`, 18 violations left), the
threshold swaps (2,032 cells, setup -179.35 to -91.73 ps), then the final database, GDS, views and `signoff run` in
both modes.

In R24's sign-off run these checks pass: lock, placement, size, structure, design, grid, bench, coverage,
crossings, equiv, parasitics, corners, macros, power, gatesim, mutants, rtl, exceptions, constrained and sdc; drc
on 62 of the die's 308 windows and the goals (the die of 28,434 um2 against the specification's 28,600) fail only
because their pending rows, now removed, found nothing to excuse. Open or failed:

- routing: 12 violations in sign-off's count (3 shorts, 5 metal spacing on M3 and M4, 4 end-of-line on M2) at two
  spots, near (56, 96) um and (84 to 89, 90 to 114) um; lvs: 2 shorts from them.
- slack: setup -91.73 ps at SS (398 of 22,531 endpoints, -5.95 ns in all; core 6's read pointer into its entry
  ready), output setup -16.6 ps (3 event outputs), hold -36.86 ps at FF (305 endpoints), -17.2 ps at SS and
  -29.6 ps at TT, worst on a bank 7 scan path.
- electrical: 2,188 pins over the 0.32 ns slew limit at SS (up to 0.576 ns), 46 at TT and 34 at FF, and 25 to 30
  over the capacitance limit, all on signal nets of the routed layout.
- ir: VDD drops 2.49% against 2.4% at full load (estimate, SRAM power by model), worst at a clock delay buffer near
  the bank row (150.9, 91.5) um; VSS passes. This is a separate run of `ir` with the bump map of the current
  floorplan, since the committed map in the full run was the one of the old outline (its `rebuilt` check failed on
  it, and the map is now regenerated).
- clocks: clock slew up to 235.3 ps at TT against 60 ps (380 of 10,766 clock pins); the port-skew items pass.
- record: `runs/signoff.csv` still holds R10's figures at the old outline; only a clean `make signoff` renews it.

The ECO stage with new cells now repairs on the routed database (R24 record): moves without buffering until the
resizer stops with RSZ-0074, then sizing and threshold moves, took R23's swapped database from -91.73 to -33.34 ps
of setup, and hold repair from -36.86 to -7.13 ps. Its router, though, counted 1,408,819 violations at 30% of its
first pass, as R09's did, and was stopped; so the chain leaves that stage off unless `ECO_CELLS=1` is given, and
routed setup, hold and slew stay as the route stage leaves them.

The router alone takes about five hours here (R21, R23), against the goal of about two, so a clean `make signoff`
with the stages before and after it does not fit in one working session; R24 is therefore not a clean build.

The project's own checks on R24's final netlist pass: four-state reset, Vt mix (15.2% SLVT), clock gating (98.1%),
SRAM idle enables (0%), the idle and quarter power ratios (12.9% and 35.5% of full load at TT, estimates), scan
shift (12 of 12 chains, 10,762 flops) and utilization with skew (60.0%; clk skew 352 ps, insertion 432 to 605 ps at
SS on the extracted wires). BIST on the final netlist passes with a fault seen in every macro (zero-delay).

The RTL is that of ae06440, the frozen RTL of 5d539aa with the two changes after the freeze that its specification note
records; R24's layout has the first of them only (the RTL of c643a2f). `make ci` passed on a clean clone of 3f92e34 (5
passed, 0 failed); the commits after it change documents and run records only. This README describes the flow of
6ff1ae9, which R25 runs unchanged, with the constraints of ae06440. Its R24 figures come from the working build at
6ff1ae9, with the bump map committed in b7a645a for `ir`, and its R25 figures from the clean build at ae06440. Figures
that rest on the SRAM models are estimates.

| target | specification | measured | run |
|---|---|---|---|
| header rate | at most 4.0 cycles a header (225 Mpps) | 4.00 | bench `workload`, `make ci` at 3f92e34 |
| load latency without conflict | within 5 cycles | 4 cycles, control-page loads back to back included | bench runs `idle`, `conflicts`, `control_loads` at 4fbf303 |
| setup, core clock | 1.111 ns at SS, 0.63 V, 100 C with OCV | -91.73 ps on the final layout (398 endpoints, TNS -5.95 ns; core ports into their entry ready and the bank store queues), after 2,032 threshold swaps from -179.35 ps; -33.34 ps after the ECO with new cells, whose router does not converge (trial) | R24 `signoff` slack; R23; R24 record |
| hold | at FF, 8 ps uncertainty | -36.86 ps at FF (305 endpoints, a bank 7 scan path), -17.2 ps at SS (10), -29.6 ps at TT (19); -7.13 ps after the ECO with new cells (trial) | R24 `signoff` slack; R24 record |
| synthesized logic cells | about 50,000 | 47,367 at STORE_DEPTH 6 (45,562 in R01) | R25 synthesis at ae06440 |
| SLVT share | at most 28% of cells | 15.2% | R24 final netlist, `make vt-mix` |
| flops behind clock gates | at least 90% | 98.1% | R24 final netlist, `make clock-gating` |
| idle standard-cell power | at most 15% of full load, at TT | 12.9% at TT (estimate, with the SPEF); 21.1% at SS, reported only | R24 final layout, `make power` and `make power-table` |
| quarter-load standard-cell power | at most 40% of full load, at TT | 35.5% at TT (estimate); 41.6% at SS, reported only | R24 final layout, `make power-table` |
| SRAM enables in idle | at most 2% of cycles for each macro | 0% of the idle window | R24 final netlist, `make sram-idle` |
| static IR drop | at most 2.4% at the workload's power (3% at 1.25 times) | VDD 2.49% (estimate, SRAM power by model), VSS passes; `make power-table`: VDD 2.47% and VSS 1.64% at full load, VDD 3.09% at 1.25 times full load at SS | R24 `signoff --only ir` with the current bump map; R24 `make power-table` |
| outline | at most 28,600 um2, 1.6:1 at 54% of cells and macros over the core | 211.9 x 134.2 um, 28,434 um2 in sign-off's count, 1.60:1 | R24 `signoff` goals |
| slew and capacitance | within the limits of the Liberty views and the SDC | 2,188 pins over 0.32 ns at SS (up to 0.576 ns), 46 at TT, 34 at FF; 25 to 30 over capacitance | R24 `signoff` electrical |
| clock skew and insertion | measured | clk 352 ps, insertion 432 to 605 ps; hclk 184 ps, 147 to 189 ps (SS, extracted wires) | R24 final layout, `make utilization-skew` |
| routing overflow | none | none after 10 extra iterations (40.5%, 1,022,720 um); R25: none after 14 (41.8%, 1,081,995 um) | R21 global route, which R23 and R24 route; R25 global route |
| detailed-route violations | none | 12 in sign-off's count (3 shorts, 5 spacing on M3 and M4, 4 end-of-line on M2), 18 in the router's after thirteen passes (4 h 46 min, stopped by `ROUTE_END_ITER=13`); 2 shorts in lvs; drc passes on 62 of 308 windows; R25's router on the RTL of ae06440: 0 after 21 passes (3 h 24 min), not yet in sign-off | R24 `signoff` routing, lvs and drc; R23 router; R25 router |
| scan | every chain shifts | 12 of 12 chains, 10,762 flops | R24 final netlist, `make scan-shift` |
| BIST on the final netlist | every macro, fault seen | clean run passes, the injected faults reported on all eleven macros (zero-delay) | R24 final netlist, `make bist-netlist` |
| mutants | 85% of all, 70% in control logic | 28 of 30, 19 of 20 | `make ci` at 3f92e34 |
| coverage | 90% of lines and branches | 99.8% and 99.4% | `make ci` at 3f92e34 |

Closed: the specification, interface, integration notes and review tables; the protocol models (`make model`); the full
RTL with STORE_DEPTH 6 and its two changes after the freeze (the port-facing gate enables, proved equal by `make
formal`, and the second control-word register, with control-page loads one a cycle at n+4); the testbench with all
twelve runs passing, mutants and coverage, all in CI; mutant survivors 5 and 24 proved to change no port (`make
formal`); the `hresetn` exceptions narrowed to its synchronizer (its address-phase path meets setup and hold at R25's
tree stage and on its routed, extracted database in both modes, before sign-off); the floorplan at the specification's
outline (R11); placement, clock tree, global route without overflow, the router as a stage of its own that keeps a
database after each pass (R23), the swap ECO, GDS and the hand-off views at that outline (R24, RTL before ae06440); the
views' load test (`make views-check`, R12 on R10's database); the power, IR and BIST scripts (`make power-table`, `make
bist-netlist`), run on R24's final layout; the clock tree picture (`make pnr-clock-image`).

Open:

- The layout of the current RTL and constraints (ae06440). R25 ran from a clean build folder through global route and
  the router, which ended clean after 21 passes (R25 record), and the swap ECO (setup -219.44 ps after 3,061 swaps); the
  GDS, views and sign-off on it are still to run, so the sign-off figures here are R24's. Routed, before the
  swaps, setup is -288.55 ps (a routed slew path into bank 4's write enable) against R23's -179.35 ps, and hold -48.02
  ps on the core port inputs, where the tree stage's last setup repair had removed or sped up 96 of its hold cells (R25
  record).
- Routing to zero violations, and the router's time. The router's search-and-repair leaves 17 to 18 violations after
  thirteen to sixteen passes and about five hours (R21, R23), and sign-off counts 12 in R24 at two spots in the north
  band. R25's router, on the RTL of ae06440, ended with no violation after 21 passes in 3 hours 24 minutes, so routing
  to zero is shown on that layout but not yet in a sign-off run. The goal of about two hours for the router is missed
  after R14 to R23's changes (padding, strap pitch, single-cut stacks, layer derating, the kept tree).
- The ECO with new cells after routing. Its repair now runs (R24: setup -33.34 ps, hold -7.13 ps on R23's
  database), but its router's first pass counts about 1.4 million violations at 30% of the die, as in R09, and the
  cause is not found. So setup, hold and slew after routing stay as the route stage leaves them, and the chain
  runs with the stage off (`ECO_CELLS=0`).
- Setup -91.73 ps and hold -36.86 ps on the final layout (R24). The setup misses run from the core ports into the
  bank store queues and their entry ready registers: about 1,070 ps of logic through 16 cells, plus about 104 ps of
  clock spread and derate on about 500 ps of insertion (R23 record).
- Slew: 2,188 pins over 0.32 ns at SS on the routed layout, which the electrical repair on the global route's
  estimate does not foresee; a repair after routing needs the ECO router.
- Static IR drop on VDD: 2.49% against 2.4% (estimate), worst in the cell row just north of the bank row (R24
  record); 3.09% at 1.25 times full load in `make power-table`.
- The clock tree: clk skew 352 ps at SS over all sinks (register arrivals 505 to 587 ps at the tree stage in R20,
  the SRAM taps earlier by design), and about 2,000 hold cells.
- Mutant 95 (the status sink's acknowledge inverted) survives. It only delays the status capture by one `hclk`
  edge, the same as a legal three-edge crossing, so no test that follows the specification can kill it.
- The power ratios are held at TT. At SS and 100 C the ratios are 21.1% and 41.6% (R24, reported only).
- `ahb_hreadyout` is low from `hresetn` falling in a data phase until the next `hclk` edge, where AHB-Lite asks a
  subordinate to hold it high during reset. The documents state this behaviour; the RTL is unchanged.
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
| `make signoff ECO_CELLS=1` | the same with the ECO with new cells after the swaps (setup and hold repair, then an incremental route), whose router does not yet converge (R24) |
| `make signoff ROUTE_END_ITER=0` | the same with the router's initial pass only, about 4 hours (R10) |
| `make model` | the Murphi protocol models, outside CI |
| `make checks` | the project's own checks on a netlist: four-state reset, Vt mix, clock gating, SRAM enables, power, scan shift |

`build/` holds every result and is never committed. Each stage reruns when the content of its inputs changes. A value
of `ROUTE_END_ITER` on make's command line is not part of the content stamps, so remove `build/pnr/4_route.odb`
when changing it; the same holds for `ECO_CELLS` and `build/pnr/4_eco_cells.odb`.

Two ECO scripts on a routed database stay in the tree outside the default chain and CI. `flow/eco_cells.tcl` (with
`flow/eco_cells.sh`) runs only with `ECO_CELLS=1` and last ran at 6ff1ae9 on R23's database (R24).
`flow/eco_reroute.tcl` is in no make rule and last ran at 5aaa898 on R10's database (R11). R25's layout needs neither:
it is a new run of the whole flow, not an ECO.
