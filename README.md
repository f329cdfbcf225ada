# Kochia-SPL

Kochia-SPL is the header scratchpad loader and packet dispatcher of a 400G SmartNIC, one per cluster of eight RV32
handler cores. Headers arrive on a 256-bit AXI4-Stream with a packet-buffer handle. A dispatch scoreboard picks a core
and a free slot, the first 128 bytes go into a 16 KB scratchpad of eight 256 x 64 banks, and a descriptor is posted to
the core's event ring. Cores load headers through their own 64-bit ports and pull payload through a 256-bit AXI4 read
master into the same banks. Configuration sits on AHB-Lite at the fabric clock. The block is one flat ASAP7 design,
`kochia_spl`, at 900 MHz, with about 51,000 synthesized cells and eleven SRAM macros.

<img src="runs/images/r10_final.png" width="480" alt="Final layout of run R10 with a legend of units: bank row in the middle, core ports north, bank controls, header ingress and payload engine south">

The specification is `doc/specification.rst`, the port and register contract `doc/interface.rst`, the integration
notes for the cluster owner `doc/integration.rst`, and the findings of the reviews with the runs that cover them
`doc/design_review.rst`. Run records are in `runs/`.

## Status

**The block is not signed off.** The last whole `make signoff` is R10 (commit b0daebd, `ROUTE_END_ITER=0`, at the
old outline): 22 checks pass, and routing, drc, lvs, slack, clocks and electrical are open. The locked limits now
also hold the specification's outline, a die of at most 28,600 um2, which R10's 33,345 um2 misses.

R11 (commit 5aaa898) was the first build at that outline: 211.9 x 134.2 um, 28,435 um2. It ended with the router's
initial pass (54,626 violations). R14 (commit 535ab83) kept the placer's own timing repair virtual and joined the
rails to the M5 straps by single-cut stacks, but its global route after the tree stopped with 127 units of
overflow. Both were clean `make signoff` runs from clones beside the locked limits. R15 restarted from R14's
placement in trial sessions: hold repair with the kit's delay cells cut the tree stage's hold cells from 10,956 to
3,858, and global route with M4 to M7 derated by 0.15 cleared its overflow after 15 extra iterations in 9 minutes.
The router's initial pass then left 50,536 violations (51,580 with padding after the tree), and one
search-and-repair pass takes about 100 minutes, so no routed database exists at the new outline. Every miss stands
in `signoff/pending`, with R10's figures and those of R11, R14 and R15 where they have them.

Routing is the item that holds everything else back. It has had four attempts at its causes (fill after the router
and a layer adjustment trial in R08, the free site beside each cell in R11, the placement and rail-stack changes in
R14, delay cells, layer adjustments and a padding trial in R15) and is still open. Global route is no longer
the limit. The router is: its violations after the initial pass are led by end-of-line keep-outs on M2 (11,796 of
50,536 in R15), and at about 100 minutes a pass a route to the end takes longer than a session leaves after the
stages before it. Setup on the
routed estimate is the next limit: -265.7 ps after global route in R15 (-117.9 ps after electrical repair), where
the worst paths pay 172 ps of clock spread between the late core-port registers and the early store queues.

This README describes the flow of commit 17a1c8e, which holds R15's changes, and the documents after it. No run has
yet gone through that flow from a clean checkout. A clean `make signoff` beside the limits (R16) built synthesis,
floorplan and placement from 5006237, whose stages up to placement are those of 17a1c8e, and then ran the tree
stage with 17a1c8e's flow; it was stopped in that stage at the end of the session, with no figures yet. The RTL
is that of c643a2f, the frozen RTL of 5d539aa with the one change after the freeze that its specification note
records. `make ci` passed on a clean clone of 17a1c8e (5 passed, 0 failed, 25 minutes), and the commits after it
change documents only. Figures that rest on the SRAM models are estimates.

| target | specification | measured | run |
|---|---|---|---|
| header rate | at most 4.0 cycles a header (225 Mpps) | 4.00 | bench `workload`, `make ci` at 5006237 |
| load latency without conflict | within 5 cycles | 4 cycles | bench runs `idle`, `conflicts` |
| setup, core clock | 1.111 ns at SS, 0.63 V, 100 C with OCV | -110.2 ps on the final layout (18 endpoints, the core ports' entry gates fed by `core_req_valid`); R15 -19.8 ps after the clock tree stage and -265.7 ps on the global route's estimate (-117.9 ps after electrical repair, trial) | R10 `signoff` slack; R15 flow and trial reports |
| hold | at FF, 8 ps uncertainty | -26.2 ps at FF (193 endpoints, `core_req_valid` into `core_req_ready`), -15.2 ps at SS (7), -20.6 ps at TT (41); 6,492 hold buffers (R14: 10,956 with the 40 ps input margin; R15: 3,858 cells, 3,844 of them delay cells) | R10 `signoff` slack; R14 and R15 flow reports |
| synthesized logic cells | about 50,000 | 45,562 at STORE_DEPTH 6 | R01 |
| SLVT share | at most 28% of cells | 8.4% | R10 final netlist, `make vt-mix` |
| flops behind clock gates | at least 90% | 98.3% | R10 final netlist, `make clock-gating` |
| idle standard-cell power | at most 15% of full load, at TT | 12.0% at TT (estimate, with the SPEF); 18.9% at SS, reported only | R10 final netlist, `make power` and `make power-table` (R13) |
| quarter-load standard-cell power | at most 40% of full load, at TT | 35.4% at TT (estimate); 40.4% at SS, reported only | R10 final netlist, R13 |
| SRAM enables in idle | at most 2% of cycles for each macro | 0 of 8,000 cycles | R10 final netlist, `make sram-idle` |
| static IR drop | at most 2.4% at the workload's power (3% at 1.25 times) | 1.63% on VDD and on VSS (estimate, SRAM power by model); 2.01% on VDD at 1.25 times full load at SS | R10 `signoff` ir; R13 |
| outline | at most 28,600 um2, 1.6:1 at 54% of cells and macros over the core | 211.9 x 134.2 um, 28,435 um2, 1.60:1 (R10: 229.6 x 145.3 um, 33,345 um2) | R11 and R14 floorplans; sign-off's goals check not run on them |
| clock skew and insertion | measured | clk 353 ps, insertion 354 to 561 ps; hclk 189 ps; R14 register arrivals 427 to 594 ps at the tree stage | R10, `make utilization-skew`; R14 `make pnr-clock-image` |
| routing overflow | none | none after 15 extra iterations in R15 (41.8% usage, M4 to M7 derated by 0.15, trial session); R14 stopped with 127 (52.3%) | R14, R15 |
| detailed-route violations | none | 28,492 in sign-off's count after the router's initial pass (38,170 in the router's); 1,040 DRC rule hits in the 69 of 345 windows checked and 1,519 shorts in the GDS; at the new outline the initial pass left 54,626 (R11) and 50,536 (R15, 11,796 of them M2 end-of-line keep-outs) in the router's count | R10 `signoff` routing, drc and lvs; R11 and R15 router |
| scan | every chain shifts | 12 of 12 chains, 10,745 flops | R10 final netlist, `make scan-shift` |
| BIST on the final netlist | every macro, fault seen | clean run passes, fault run and a fault in all eleven macros reported (zero-delay) | R13, `make bist-netlist` on R10's netlist |
| mutants | 85% of all, 70% in control logic | 28 of 30, 19 of 20 | `make ci` at 5006237 |
| coverage | 90% of lines and branches | 99.8% and 99.4% | `make ci` at 5006237 |

Closed: the specification, interface, integration notes and review tables; the protocol models (`make model`);
the full RTL with STORE_DEPTH 6 and its one change after the freeze, proved equal at the gate enables (`make
formal`); the testbench with all eleven runs passing, mutants and coverage, all in CI; mutant survivors 5 and 24
proved to change no port (`make formal`); placement, clock tree, routing to GDS and the hand-off views in R10; an
ECO stage by threshold swaps; the floorplan at the specification's outline (R11); hand-off views at SS, TT and FF
with their load test (`make views-check`, R12 on R10's database); the power, IR and BIST results for idle, quarter
and full load (`make power-table`, `make bist-netlist`, R13 on R10's database); the clock tree picture (`make
pnr-clock-image`, R14); hold repair with the kit's delay cells and a global route after the tree without overflow
at the new outline (R15). In R10's sign-off run these checks
pass: rebuilt, placement, size, structure, grid, design, bench, crossings, macros, coverage, equiv, parasitics,
corners, gatesim, power, ir, mutants, rtl, exceptions, constrained, sdc and goals (before the outline joined the
limits). `signoff --only lock` passes on the new limits in the working checkout.

Open:

- Detailed routing to the end, after four attempts. R15 cleared global route after the tree (delay cells for hold
  repair: 3,858 cells against R14's 10,956; M4 to M7 derated by 0.15: no overflow after 15 extra iterations).
  The router's initial pass then left 50,536 violations, led by end-of-line keep-outs (11,796) and shorts (4,803)
  on M2, and its first search-and-repair pass reached 10% in 11 minutes at 10 threads. Padding after the tree, where 8,106
  neighbouring cells abutted, did not help (51,580). 63% of the violations sit in the north band, where the core
  ports meet the read crossbar, and the 0.54 um under each M5 strap holds a quarter of the M3, V3 and M4 ones, from
  the rail-to-strap stacks. Next: the north band's load (placement guides for the crossbar and bank controls) and a
  wider strap pitch, weighed against IR drop.
- The port-facing entry gates met setup at R14's tree stage (+7.4 ps at worst, placement parasitics), because each
  core port's registers stayed under its pins once the placer's buffers were left out. R11 had -109.5 ps there. The
  routed figure is not known.
- Hold after routing: R10 left -26.2 ps at FF on `core_req_valid`. The 40 ps input margin of R11 to R14 left 704
  input paths short after R15's tree stage, because some port registers clock 82 ps after the mean arrival, so the
  flow now repairs input hold without a margin before routing and repairs what routing costs in an ECO stage on
  the routed, extracted database (`flow/eco_cells.tcl`). That stage has run only up to the router, in a trial on
  placement parasitics.
- The clock tree. None of the trials was adopted: gate cloning raised the mean arrival by 115 ps, the tree builder's
  `-balance_levels` changed nothing, and delay chains at early leaf nets cut the spread of register arrivals from
  140 to 109 ps for 2,746 buffers and 70 ps more mean arrival, which the gates' enables lose. With the flow's
  repair after it the entry gates ended 76 ps worse and hold repair added more buffers, not fewer (R11 record). In
  R14 the store queues behind two levels of gates arrive earliest (mean 466 ps) and the event ring, scoreboard and
  payload engine latest (530 to 548 ps). R15 kept R14's tree; on its global route's estimate the worst setup path,
  a core 7 entry register into a bank 6 store queue, pays 172 ps of that spread.
- ECO with new cells. `flow/eco_cells.tcl` is in the chain: it removes the wires of the nets that the new cells
  change and of the nets on cells within 1 um of them, and routes those again. On R10's wires the router stopped
  with DRT-1231 (a pin without access point) on pins that the ECO did not touch, and named a new pin in each pass
  after their nets were routed again (R14 record). How the stage fares on a clean route is not known.
- Mutant 95 (the status sink's acknowledge inverted) survives. It only delays the status capture by one `hclk`
  edge, the same as a legal three-edge crossing, so no test that follows the specification can kill it.
- The power ratios are held at TT. At SS and 100 C leakage is 46% of idle power and the ratios are 18.9% and 40.4%.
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
| `make signoff` | everything to GDS and the views, with the router's search-and-repair to its end and two ECO stages on the routed database (threshold swaps, then hold repair with new cells), then `signoff run` in both modes and `make checks` on the final netlist, outside CI |
| `make signoff ROUTE_END_ITER=0` | the same with the router's initial pass only, about 4 hours (R10) |
| `make model` | the Murphi protocol models, outside CI |
| `make checks` | the project's own checks on a netlist: four-state reset, Vt mix, clock gating, SRAM enables, power, scan shift |

`build/` holds every result and is never committed. Each stage reruns when the content of its inputs changes. A value
of `ROUTE_END_ITER` on make's command line is not part of the content stamps, so remove `build/pnr/4_route.odb`
when changing it.
