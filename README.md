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
also hold the specification's outline, a die of at most 28,600 um2, which R10's 33,345 um2 misses. Since R11 the
floorplan is 211.9 x 134.2 um (28,435 um2), and no sign-off run has read a layout at that outline.

Routing is the item that holds everything else back. At the new outline the router's initial pass leaves about
45,000 violations (45,160 in R18 and R19, 45,174 in R21), led by end-of-line keep-outs and shorts on M2 at the cell
pins, two thirds in the north band, with no global-route overflow. Its search-and-repair does bring them down: R19
(a clean `make signoff` of 0805f0d) reached 197 after seven passes before its working time ended. R21 routes R20's
tree database (the tree stage of 99c1dbc on R19's placement, the tree kept as balanced) with the same route stage:
45,174 after the initial pass, then 14,369, 13,189, 2,541, 874 and so on down to 22 after the twelfth pass, 4 hours
56 minutes in all; from there the count stalls (18, 18, 17 and 17 after passes 13 to 16, about 5 minutes each; 7 of
the 17 are M4 spacing), and the router was still running when this README was written. The router alone thus needs about five
hours here, against the goal of about two, so that a whole `make signoff` fits in about five, and M2 and M3 derated
further at global route (0.5 and 0.35) did not clear overflow in an hour (R21 trial), so the router's time stays
open.

R23 (commit 1017a16, where the route stage is split into a global-route stage and a router stage that writes the
database after each pass) ran the router again on R21's global route, stopped after the thirteenth pass by
`ROUTE_END_ITER=13`: every pass gave R21's count, down to 18 violations (11 metal spacing, 3 shorts, 4 end-of-line),
in 4 hours 46 minutes. This is the first routed, extracted database at the new outline: setup -179.35 ps at SS (TNS
-176,253 ps) and hold -36.86 ps at FF. In a trial on the router's first-pass database the threshold swaps took setup
from -156.7 to -89.7 ps (2,060 swaps), and the ECO with new cells then stopped in its setup repair with RSZ-0074
(failed to build a tree from global routes), also with rebuffering off, so that stage cannot yet run on a routed
database (R23 record).

Setup on the global route's estimate is -155.4 ps (R20, R21). Most misses are in data paths, not clock spread:
trials on R20's global-route parasitics (R21 record) found 1,164 endpoints below zero, mostly from core ports 6 and
7 into the bank store queues and macros, and threshold swaps alone, the sequence of the swap ECO, took the worst
from -147.3 to -29.4 ps (TNS -22,379 to -162 ps) with 291 swaps. What is left starts at one register (core 6's read
pointer), so the ECO with new cells now repairs setup by every move, bounded to 120 iterations, before it repairs
hold; it also starts again by itself when the router stops with DRT-1231 on a pin without access point
(`flow/eco_cells.sh`). Hold on the same parasitics misses at 69 endpoints (-50.3 ps at worst, a scan path). The ECO
stages on the routed database had not started when this README was written, so routed setup and hold are not known.

The clock tree stage keeps the tree's buffers from every repair after the balancing (commit 99c1dbc): on R19's
placement (R20) the register arrivals at the tree stage are 505 to 587 ps (mean 529 ps), setup after the stage -18.5
ps and hold -8.7 ps, for 1,979 hold cells.

This README describes the flow of commit 1017a16 and the documents after it; R23 ran its router stage in the
working build, not from a clean checkout, and its ECO stages had not ended when this README was written. R19 is a clean `make signoff` of
0805f0d (the flow of 407d64b) that stopped in the router; R20 is the tree stage of 99c1dbc on R19's placement; R21
is the route stage of 99c1dbc (unchanged since) on R20's database, followed by the ECO stages of d675e0a, in the
working build and not from a clean checkout. No sign-off figures exist for these flows. A clean build of d675e0a up
to the tree stage (R22) ran beside R21: its netlist, placement and tree databases are byte for byte R20's. The RTL is that of c643a2f, the frozen RTL of
5d539aa with the one change after the freeze that its specification note records. `make ci` passed on clean clones
of cbc2d1d and d675e0a (5 passed, 0 failed each), and the commits after d675e0a change documents only. Figures that
rest on the SRAM models are estimates.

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
| clock skew and insertion | measured | clk 353 ps, insertion 354 to 561 ps; hclk 189 ps; register arrivals at the tree stage 427 to 594 ps (R14), 410 to 560 ps (R16), 507 to 584 ps (R17, delay buffers at early subtrees), 459 to 584 ps (R18 and R19, trunk swapped to SL by the setup repair), 505 to 587 ps (R20, tree kept) | R10, `make utilization-skew`; R14, R17, R18 and R20 `make pnr-clock-image` |
| routing overflow | none | none after 11 extra iterations in R18 and R19 (40.6% usage, 1,025,476 um) and 10 in R20 and R21 (40.5%, 1,022,720 um); R14 stopped with 127 (52.3%) | R14, R15, R17 to R20 |
| detailed-route violations | none | 28,492 in sign-off's count after the router's initial pass (38,170 in the router's); 1,040 DRC rule hits in the 69 of 345 windows checked and 1,519 shorts in the GDS; at the new outline the initial pass left 54,626 (R11) 50,536 (R15), 48,147 (R17) and 45,160 (R18 and R19, 7,031 of them M2 end-of-line keep-outs) in the router's count, 13,984, 13,019, 2,182, 905, 412, 290 and 197 after R19's first seven search-and-repair passes; R21 45,174, then 22 after twelve passes (4 h 56 min) and 17 after sixteen; R23 the same counts, 18 after thirteen passes (4 h 46 min) | R10 `signoff` routing, drc and lvs; R11, R15, R17 to R19, R21 and R23 router |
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

- Detailed routing to the end, after five attempts. Global route after the tree clears (11 extra iterations in R18).
  The router's initial pass left 45,160 violations in R18 with the M5 core straps at 10.8 um (48,147 in R17 at
  5.4 um), led by M2 end-of-line keep-outs and shorts at the cell pins, two thirds in the north band, where the core
  ports meet the read crossbar. R21's search-and-repair passes took 45,174 to 22 after the twelfth pass, 4 hours
  56 minutes in all with the initial pass, and were still running when this README was written. The router's
  time is the open part: about five hours against the goal of about two. A candidate not yet tried: the north
  band's load (placement guides for the crossbar and bank controls). The wider straps raised the mean static drop by 13 to 15% in a
  comparison at placement (R18 record); the sign-off `ir` check has not run on them.
- The port-facing entry gates met setup at R14's tree stage (+7.4 ps at worst, placement parasitics), because each
  core port's registers stayed under its pins once the placer's buffers were left out. R11 had -109.5 ps there. The
  routed figure is not known.
- Hold after routing: R10 left -26.2 ps at FF on `core_req_valid`. The 40 ps input margin of R11 to R14 left 704
  input paths short after R15's tree stage, because some port registers clock 82 ps after the mean arrival, so the
  flow now repairs input hold without a margin before routing and repairs what routing costs in an ECO stage on
  the routed, extracted database (`flow/eco_cells.tcl`). That stage has run only up to the router, in a trial on
  placement parasitics.
- The clock tree. Delay buffers at the roots of early subtrees (R17) halved the spread of register arrivals at the
  tree stage (149 to 76 ps) for 28 buffers and about 55 ps more mean arrival, but on the global route's estimate
  the north band's registers run late against the south band's store queues again (about 103 ps on the worst
  path). R18's registers as early as 459 ps came from the setup repair's threshold swaps of the tree's trunk;
  with the tree kept (R20) the arrivals stay at 505 to 587 ps. Hold repair takes about 2,000 delay cells (2,202
  in R17, 2,043 in R18, 1,979 in R20). No run has routed the kept tree.
- ECO with new cells. `flow/eco_cells.tcl` is in the chain: it repairs setup by every move (at most 120
  iterations) and then hold, removes the wires of the nets that the changed cells touch and of the nets on cells
  within 1 um of them, and routes those again. On R10's wires the router stopped with DRT-1231 (a pin without
  access point) on pins that the ECO did not touch, and named a new pin in each pass after their nets were routed
  again (R14 record); `flow/eco_cells.sh` now starts the stage again with those pins' nets, up to four sessions.
  On a routed database read from disk its setup repair stops with RSZ-0074 (failed to build a tree from global
  routes), with rebuffering on or off (R23 trial on the router's first-pass database): the stage does not yet run
  after routing.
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
