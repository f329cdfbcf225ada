# Kochia-SPL

Kochia-SPL is the header scratchpad loader and packet dispatcher of a 400G SmartNIC, one per cluster of eight RV32
handler cores. Headers arrive on a 256-bit AXI4-Stream with a packet-buffer handle. A dispatch scoreboard picks a core
and a free slot, the first 128 bytes go into a 16 KB scratchpad of eight 256 x 64 banks, and a descriptor is posted to
the core's event ring. Cores load headers through their own 64-bit ports and pull payload through a 256-bit AXI4 read
master into the same banks. Configuration sits on AHB-Lite at the fabric clock. The block is one flat ASAP7 design,
`kochia_spl`, at 900 MHz, with about 51,000 synthesized cells and eleven SRAM macros.

<img src="runs/images/r27_final.png" width="480" alt="Final layout of run R27 with a legend of units: core ports north, the bank row in the middle, bank controls south of it, header ingress and payload engine along the south edge">

The specification is `doc/specification.rst`, the port and register contract `doc/interface.rst`, the integration
notes for the cluster owner `doc/integration.rst`, and the findings of the reviews with the runs that cover them
`doc/design_review.rst`. Run records are in `runs/`.


## Status

**The block is not signed off.** The last sign-off run is R27: `make signoff SIGNOFF_FLAGS=--record` from an empty
build folder at e895742, with the RTL of 6c436e8 and the flow of c293bd9 (later commits change comments only). Its
verdict is SIGNOFF FAIL with 23 checks passed. The sign-off run's bench used the testbench of e895742; the
`reset_fabric` checks of `hresetn` in a data phase came in later (6448e2a) and pass in `make bench` and CI.

The flow at HEAD is no longer R27's. From causes read on R27's final layout, bc86063 correlates the signal wire
estimate before routing with R27's extraction (1.30 times the kit's capacitance), buffers clock nets longer than
60 um (R27's worst clock leaf ran 309 um), and makes the core straps reach the VDD rail of the first row north of
the bank row (where R27's worst IR drop lay, on 8 stacks instead of 24); 24597cf gives the router 14 threads. R28,
a clean build with that flow (runs/r28_estimate_leaves_straps.rst), has not reached sign-off: its router was
stopped after ten passes by the end of a working session. Started again from that pass's snapshot (`ROUTE_RESUME`
in `flow/route.tcl`), the router read the tree's double-spacing rule over whole clock wires and stopped with
DRT-1231; with the rule taken off the snapshot (`flow/route_resume.py --drop-ndr`) it converges, and it was still
routing when the working session ended. Every figure below is R27's.

In R27's sign-off run these checks pass: lock, rebuilt, placement, size, structure, bench, design, crossings, equiv,
coverage, parasitics, corners, lvs, macros, power, gatesim, routing (no violation), drc, rtl, mutants, constrained,
sdc and exceptions. Grid and goals fail only because their pending rows had nothing left to hold: every supply pin is
on its net, and the die is 211.9 x 134.2 um, 28,434 um2 against the specification's 28,600, so both rows are gone
and `runs/signoff.csv` holds R27's figures. Open:

- slack: setup -236.44 ps at SS (952 endpoints, -34.46 ns in all), from core 1's scoreboard busy row into the header
  ingress write row; setup meets at TT and FF. Output setup misses by 41.5 ps at SS on the event outputs. Hold
  misses by 29.0 ps at SS and 30.3 ps at TT on the core port inputs, and by 52.4 ps at FF from the scoreboard's
  applied enables into the header ingress. Recovery from `rst_n` now meets (+32.0 ps).
- ir: VDD drops 3.73% against 2.4% (estimate), worst at an SRAM clock buffer in the cell row just north of bank 6.
  VSS drops 1.60%.
- electrical: 40 pins over 0.32 ns of slew at SS (up to 0.486 ns), 27 at TT and 33 at FF. Capacitance passes.
- clocks: clock slew up to 350.5 ps at TT against 60 ps (160 pins, worst at the header ingress's core register).
  Port skew passes (42.0 ps against 55.6 ps at SS).

Against R24, the last layout before the control-page load repair, R27 is back inside the outline, with capacitance
and port skew passing and fewer slew misses at TT and FF, and with routing and lvs passing as in R25. Setup, output
setup, hold at every corner, clock slew and the IR drop on VDD are still worse than R24's:

| figure | R24 | R25 | R27 |
|---|---|---|---|
| die | 28,434 um2 | 28,969 um2 | 28,434 um2 |
| setup at SS | -91.73 ps, 398 endpoints, TNS -5.95 ns | -219.44 ps, 1,405, -63.1 ns | -236.44 ps, 952, -34.46 ns |
| output setup at SS | -16.6 ps | -129.3 ps | -41.5 ps |
| recovery from `rst_n` at SS | met | -73.5 ps | met (+32.0 ps) |
| hold at SS, TT and FF | -17.2, -29.6, -36.9 ps | -46.4, -39.1, -33.6 ps | -29.0, -30.3, -52.4 ps |
| slew pins over at SS, TT and FF | 2,188, 46, 34 | 1,293, 166, 178 | 40, 27, 33 |
| clock slew at TT | 235.3 ps | 363.3 ps | 350.5 ps |
| port skew at SS | met | 68.1 ps | met (42.0 ps) |
| static IR drop on VDD | 2.49% | not measured | 3.73% |

The project's own checks on R27's final netlist pass: four-state reset, Vt mix (16.3% SLVT), clock gating (98.2%),
SRAM idle enables (0%), the idle and quarter power ratios (13.4% and 36.5% of full load at TT, estimates), scan
shift (12 of 12 chains, 11,274 flops) and utilization with skew (62.0%; clk skew 374 ps, insertion 405 to 599 ps at
SS on the extracted wires). `make views-check` passes on R27's views, and `make bist-netlist` on R27's final netlist
(zero-delay, a fault seen in all eleven macros).

The RTL is that of 6c436e8, the frozen RTL of 5d539aa with the three changes after the freeze that its specification
note records. `make ci` passed on a clean clone of 66bd15d (5 passed, 0 failed); later commits change documents and run
records only. This README's figures come from R27 (build and sign-
off at e895742) unless they name another run. Figures that rest on the SRAM models are estimates.

| target | specification | measured | run |
|---|---|---|---|
| header rate | at most 4.0 cycles a header (225 Mpps) | 4.00 | bench `workload`, R27 `signoff` bench |
| load latency without conflict | within 5 cycles | 4 cycles, control-page loads back to back included | bench runs `idle`, `conflicts`, `control_loads` at 4fbf303 |
| setup, core clock | 1.111 ns at SS, 0.63 V, 100 C with OCV | -236.44 ps on the final layout (952 endpoints, TNS -34.46 ns), after 2,697 threshold swaps from -297.06 ps; met at TT and FF; output setup -41.5 ps at SS | R27 `signoff` slack; R27 route stage |
| hold | at FF, 8 ps uncertainty | -52.4 ps at FF (149 endpoints), -29.0 ps at SS (25), -30.3 ps at TT (44) | R27 `signoff` slack |
| synthesized logic cells | about 50,000 | 47,265 at STORE_DEPTH 6 (45,562 in R01) | R27 synthesis at e895742 |
| SLVT share | at most 28% of cells | 16.3% | R27 final netlist, `make vt-mix` |
| flops behind clock gates | at least 90% | 98.2% | R27 final netlist, `make clock-gating` |
| idle standard-cell power | at most 15% of full load, at TT | 13.4% at TT (estimate, with the SPEF); R24: 21.1% at SS, reported only | R27 final layout, `make power`; R24 `make power-table` |
| quarter-load standard-cell power | at most 40% of full load, at TT | 36.5% at TT (estimate); R24: 41.6% at SS, reported only | R27 final layout, `make power`; R24 `make power-table` |
| SRAM enables in idle | at most 2% of cycles for each macro | 0% of the idle window | R27 final netlist, `make sram-idle` |
| static IR drop | at most 2.4% at the workload's power (3% at 1.25 times) | VDD 3.73%, VSS 1.60% (estimate, SRAM power by model) | R27 `signoff` ir |
| outline | at most 28,600 um2, 1.6:1 | 211.9 x 134.2 um, 28,434 um2, 1.58:1 at 55% | R27 `signoff` goals |
| slew and capacitance | within the limits of the Liberty views and the SDC | 40 pins over 0.32 ns at SS (up to 0.486 ns), 27 at TT, 33 at FF; capacitance within its limits | R27 `signoff` electrical |
| clock skew and insertion | measured | clk 374 ps, insertion 405 to 599 ps; hclk 197 ps, 169 to 216 ps (SS, extracted wires); clock slew 350.5 ps at TT against 60 ps; port skew 42.0 ps against 55.6 ps | R27 final layout, `make utilization-skew`; R27 `signoff` clocks |
| routing overflow | none | none after 16 extra iterations (44.2%, 1,117,503 um) | R27 global route |
| detailed-route violations | none | 0 after the router's 16 passes (2 h 54 min); lvs and drc pass | R27 `signoff` routing, lvs and drc; R27 router |
| scan | every chain shifts | 12 of 12 chains, 11,274 flops | R27 final netlist, `make scan-shift` |
| BIST on the final netlist | every macro, fault seen | clean run passes, the injected faults reported on all eleven macros (zero-delay) | R27 final netlist, `make bist-netlist` |
| mutants | 85% of all, 70% in control logic | 28 of 30, 19 of 20 | R27 `signoff` mutants |
| coverage | 90% of lines and branches | 99.8% and 99.4% | R27 `signoff` coverage |

Closed: the specification, interface, integration notes and review tables; the protocol models (`make model`); the
full RTL with STORE_DEPTH 6 and its three changes after the freeze (the port-facing gate enables, proved equal by
`make formal`, the second control-word register, with control-page loads one a cycle at n+4, and `ahb_hreadyout` high
while `hresetn` is low, checked at every `hclk` edge of the reset by `reset_fabric`); the testbench with all twelve
runs passing, mutants and coverage, all in CI; mutant survivors 5 and 24 proved to change no port (`make formal`); the
`hresetn` exceptions narrowed to its synchronizer; the outline (28,434 um2) and the supplies of every cell (R27);
placement, clock tree, global route without overflow, the router to zero violations with routing, lvs and drc passing
in sign-off, the swap ECO, GDS and the hand-off views (R27); port skew and capacitance (R27); the views' load test
(`make views-check`) and BIST on the final netlist (`make bist-netlist`), both on R27; the power, IR and BIST scripts
(`make power-table`, `make bist-netlist`); the clock tree picture (`make pnr-clock-image`).

Open:

- R28, the layout with the flow of bc86063 and 24597cf, is unfinished. Its tree stage ended at -152.47 ps of setup
  on the correlated estimate, and its global route's estimate at -611.23 ps (-92.9 ns in all) against R27's
  -462.99 ps (-138.2 ns), on R27's worst path, with 2% more cell area (63% at the tree stage). Its router converged
  more slowly than R27's (532 violations after its tenth pass against 42) and was stopped by the end of a session.
  Started again from the tenth pass's snapshot, the router counted 1,688 more metal-spacing violations on M1 and
  M2, all on nets with the tree's double-spacing rule, spent about 24 minutes in each pass that keeps the wires,
  and stopped four times with DRT-1231 (a pin without access point) at the start of its third pass. With that rule
  taken off the snapshot, the sixth start counted 515 after its first pass and about two minutes a pass after
  that, and had 104 left after its thirteenth pass when the session ended. No routed, IR or clock slew figure of the
  three changes exists yet. The next step is to copy the latest snapshot out of `build/pnr/route_passes/`, run
  `make signoff SIGNOFF_FLAGS=--record` with `ROUTE_RESUME` naming the copy, and record the result.
- Setup -236.44 ps at SS on R27's final layout, on logic-deep paths between the dispatch scoreboard, the pull issue
  and the header ingress; it met -91.73 ps in R24. Output setup -41.5 ps on the event outputs.
- Hold: -52.4 ps at FF from the scoreboard's applied enables into the header ingress, whose core registers also
  carry the worst clock slew, and -29.0 to -30.3 ps at SS and TT on the core port inputs. At the tree stage the last
  setup repair removes or speeds up hold cells on the core port inputs, and a trial that kept them met hold
  (+5.05 ps) but left setup at -66.51 ps on the same inputs (R25 record).
- Static IR drop on VDD: 3.73% against 2.4% (estimate), worst at the SRAM clock buffers in the cell row just north
  of bank 6, where R24's worst point (2.49%) also lay.
- Clock slew 350.5 ps at TT against 60 ps (160 pins), and clk skew 374 ps at SS over all sinks.
- The ECO with new cells after routing. Its repair runs (R25 trial: setup -219.44 to -108.54 ps, hold -48.02 to
  -8.33 ps with 510 delay cells), but its router's first pass counted 1,176,542 violations at 30% of the die, as in
  R09 and R24, so the chain runs with the stage off (`ECO_CELLS=0`). A probe that removed the wires of only 20 nets
  and changed no cell counted 571 at that point. With the new cells in, the first pass ended at 3,252,556
  violations with connectivity breaks on 8,186 nets that the ECO left as routed, whose wires and guides cover their
  pins on the database before the router (R25 record). The cause is not yet known. R28's resumed router, which
  also reads routed wires back, counted spacing violations on every net with the tree's double-spacing rule and
  found pins without access point until that rule was taken off; whether the ECO's router meets the same has not
  been tested.
- The router's time: 2 hours 54 minutes in R27 against the goal of about two.
- `make power-table` has not been run on R27, so the power table of the integration notes is R24's.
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
