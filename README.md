# Kochia-SPL

Kochia-SPL is the header scratchpad loader and packet dispatcher of a 400G SmartNIC, one per cluster of eight RV32
handler cores. Headers arrive on a 256-bit AXI4-Stream with a packet-buffer handle. A dispatch scoreboard picks a core
and a free slot, the first 128 bytes go into a 16 KB scratchpad of eight 256 x 64 banks, and a descriptor is posted to
the core's event ring. Cores load headers through their own 64-bit ports and pull payload through a 256-bit AXI4 read
master into the same banks. Configuration sits on AHB-Lite at the fabric clock. The block is one flat ASAP7 design,
`kochia_spl`, at 900 MHz, with about 51,000 synthesized cells and eleven SRAM macros.

<img src="runs/images/r05_cts.png" width="480" alt="Layout after the clock tree of run R05: bank row in the middle, core ports north, header ingress and payload engine south">

The specification is `doc/specification.rst`, the port and register contract `doc/interface.rst`, and the findings of
the plan's review with the runs that cover them `doc/design_review.rst`. Run records are in `runs/`.

## Status

**The block is not signed off.** The flow has reached the clock tree with setup and hold repair (run R05), global
route after it without overflow, and one pass of detailed routing with 36,797 violations (run R06, stopped in its
second pass). GDS, the hand-off views and a whole sign-off run are still open, and every check that needs them stands
in `signoff/pending`. The RTL is frozen at commit 5d539aa.

This README describes the RTL and flow of commit a22b20a. Its figures come from the runs named in each row, whose
records in `runs/` give their commits. `make ci` passed on a clean clone of commit a22b20a in 31 minutes (5 passed,
0 failed), with coverage in its function step. Figures that rest on the SRAM models are estimates.

| target | specification | measured | run |
|---|---|---|---|
| header rate | at most 4.0 cycles a header (225 Mpps) | 4.00 | bench `workload`, commit 5d539aa |
| load latency without conflict | within 5 cycles | 4 cycles | bench runs `idle`, `conflicts` |
| setup, core clock | 1.111 ns at SS, 0.63 V, 100 C with OCV | -87.9 ps after the clock tree and repair, at seven port-facing gate enables (TNS -365 ps); -87.5 ps on global-route parasitics | R05, R06 |
| hold | at FF, 8 ps uncertainty | -8.6 ps after the clock tree, 13,406 hold buffers; -43.4 ps on global-route parasitics, not repaired there | R05, R06 |
| synthesized logic cells | about 50,000 | 45,562 at STORE_DEPTH 6 | R01 |
| SLVT share | at most 28% of cells | 6.6% after the clock tree | R05 netlist, `make vt-mix` |
| flops behind clock gates | at least 90% | 98.3% | R05 netlist, `make clock-gating` |
| idle standard-cell power | at most 15% of full load | 13.6% (estimate, no parasitics); 5.2% before the clock tree | R05 netlist, `make power` |
| quarter-load standard-cell power | at most 40% of full load | 36.4% (estimate, no parasitics) | R05 netlist, `make power` |
| SRAM enables in idle | at most 2% of cycles for each macro | 0 of 8,000 cycles | R05 netlist, `make sram-idle` |
| outline | about 1.6:1 at 54% starting utilization | 229 x 145 um, 1.60:1, 54% counting macro halos (46% without) | R02 |
| routing overflow | none | 0 at global route after the clock tree | R06 |
| detailed-route violations | none | 36,797 after the first pass, not finished | R06 |
| static IR drop | at most 2.4% at the workload's power | not run | |
| mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30, 19 of 20 | `make ci`, commit a22b20a |
| coverage | 90% of lines and branches | 99.5% and 99.1% | `signoff --only coverage`, commit 5d539aa |

Closed: the specification, interface and review table; the protocol models (`make model`); the full RTL with
STORE_DEPTH 6, frozen; the testbench with all eleven runs passing `signoff run --only lock,design,bench`, mutants and
coverage, all in CI; placement of the full design on the planned floorplan; a clock tree from the data flow, with
gates sized by fan-out, SRAMs hung on the register tree by arrival and the bank gates woken from registers.

Open:

- Setup at the core ports' entry gates and the header's first-beat gate, up to 88 ps short after the tree. The gate's
  clock pin sits about 155 ps before the mean arrival that the port budget counts from, and three cells build its
  enable from the port valid. The fix is an RTL change after the freeze, a registered per-entry ready, for which
  R05 gives the reason.
- 13,406 hold buffers after the tree. Their largest groups are registers fed from input ports, held against the
  mean arrival, and SRAM inputs, and the rest come from skew between gated branches (R05). The
  kit's delay cells (HB1xp67 to HB4xp67) are excluded by the flow's dont-use pattern `*xp*`. A trial that allowed
  them halved the hold cells to 7,084 but left 740 setup misses after hold repair instead of 64 (R07, not finished).
- Idle power after the clock tree is 13.6% of full load against the 15% limit, before wire capacitance. The
  tree builder balances the gated branches with chains of delay buffers on the ungated trunk, which toggle in every
  cycle (R05).
- The four-state reset simulation fails on the netlist after the tree: `scan_out[4]` is unknown after reset,
  because chain 4 ended on an unreset snapshot word. Chains now end on flops with a reset, and a restitched copy of
  the placement passes, but no later stage has been rebuilt from it (R05).
- Detailed routing to the end (one pass took 72 minutes on 12 threads), the ECO for the last setup and hold misses,
  GDS, the hand-off views (`make views`), power and IR drop on the layout, and a whole sign-off run (`make signoff`).
  Each is listed in `signoff/pending`. `make signoff` and `make views` exist, but neither has run to its end; the
  views script was tried once, on the clock-tree database without parasitics.

## Building

The project needs these installed tools: the `signoff` command, which is the project's sign-off, OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
The protocol models need Debian's `rumur` package.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants on the RTL, the reference model's test, the flow through global placement with its checks, the early sign-off and the floorplan check |
| `make synth` | synthesis to `build/synth/kochia_spl.v` |
| `make pnr-place` | floorplan, power grid, pins, scan and placement |
| `make views` | the hand-off views from the final database: GDS, netlist, SPEF, LEF, Liberty for SS and FF, SDC |
| `make signoff` | everything to GDS and the views, then `signoff run` in both modes and `make checks` on the final netlist, outside CI |
| `make model` | the Murphi protocol models, outside CI |
| `make checks` | the project's own checks on a netlist: four-state reset, Vt mix, clock gating, SRAM enables, power, scan shift |

`build/` holds every result and is never committed. Each stage reruns when the content of its inputs changes.
