R25 The second control-word register and the narrowed hresetn exceptions, laid out from a clean build folder
============================================================================================================

R25 runs ``make build/pnr/4_route.odb`` at commit ae06440 in an empty build folder: synthesis, floorplan,
placement, the tree stage, global route and the router, with the flow of 6ff1ae9 unchanged, then the swap ECO. Two changes came in
at ae06440, both ahead of any layout:

- ``rtl/core_port.sv``: a control-page load's word is taken at issue, as before, and moved on in stage 2 to a second
  register that the read crossbar reads in stage 3. Before, one register held it from issue to stage 3, so a second
  control-page load waited while the first was in stage 2. The testbench run ``control_loads`` (4fbf303) fails on
  fc46da2's RTL with 246 errors, the first at core 3's third ``STATUS`` load (taken at edge 190, due at 189), and
  passes on ae06440 with 1,421 checks. The eleven other runs, coverage (99.8% of lines, 99.4% of branches) and
  mutants (28 of 30 caught, 19 of 20 in control logic, survivors 5, 24 and 95 as before) pass.
- ``constraints/kochia_spl.sdc``: the maximum-delay bound and the hold false path on ``hresetn`` end at the four set
  and reset pins of ``u_hreset_sync``. Its synchronous path to the AHB address-phase registers, and in ``shift``
  mode its path through the test bypass, are now ordinary ``hclk`` inputs with setup and hold checks.

Synthesis
---------

The new registers add 512 flops and one clock gate in each port::

    synth cells 52806
    synth logic_cells 47367
    synth flops 11278
    synth clock_gates 181

Stages
------

Times are wall-clock on this host, with the testbench and CI runs beside the later stages.

.. list-table::
   :header-rows: 1

   * - stage
     - R25
     - R20 or R21, RTL of c643a2f
   * - synthesis, floorplan, grid, pins, scan swap
     - 4 minutes
     -
   * - global placement, stitching
     - 10 minutes
     -
   * - repair, legal placement, trial global route
     - 32 minutes; setup -2.83 ps, hold +1.73 ps, 15,668 um2 (57%)
     -
   * - tree stage
     - 36 minutes; setup -12.89 ps (-282.36 ps in all), hold -35.17 ps, 2,270 hold cells, 16,449 um2 (60%)
     - R20: setup -18.49 ps (-262.04 ps in all), hold -8.65 ps, 1,979 hold cells
   * - register clock arrivals (``make pnr-clock-image``)
     - 465.3 to 555.2 ps (89.9 ps), mean 519.4 ps, 11,031 registers
     - R20: 505.0 to 586.9 ps (81.9 ps), mean 529.1 ps
   * - global route
     - 14 minutes; no overflow after 14 extra iterations, 1,081,995 um, 41.84% (M2 55.1%, M3 50.1%, M4 51.3%)
     - R21: 10 extra iterations, 1,022,720 um, 40.52%
   * - global route: setup and hold on the estimate, before its electrical repair
     - -507.08 ps (-134,829 ps in all), -44.43 ps
     - R20: -155.35 ps (-39,922 ps in all), -49.72 ps

The tree stage's hold repair closed hold (+10.0 ps) with 2,270 ``HB4xp67``, and the setup repair after it took hold
back to -35.17 ps. Its worst hold paths run from ``core_req_addr`` into core 2's entry registers, through a hold
buffer (``hold20817``) that ends the stage as a ``BUFx4_ASAP7_75t_SL``. Of the 2,270 hold cells the stage's
database holds 2,252, 78 of them resized to ``BUFx4_ASAP7_75t_SL`` (a count by instance name on ``3_cts.odb``), so
the setup repair after the hold repair removed or sped up hold cells on the core port inputs, whose setup and hold
budgets meet there. R20's stage ended at -8.65 ps with the same script.

A trial tree stage on R25's placement (a scratch copy of ``flow/cts.tcl`` in the build cache, not committed) set
every cell of the hold repair don't-touch before that last setup repair, and nothing else:

.. list-table::
   :header-rows: 1

   * - tree stage
     - setup at SS
     - hold at FF
   * - R25, ``flow/cts.tcl``
     - -12.89 ps (-282.36 ps in all)
     - -35.17 ps
   * - trial, hold cells kept
     - -66.51 ps (-1,247.12 ps in all)
     - +5.05 ps

The trial's worst setup paths run from ``core_req_addr`` and ``core_req_valid`` into core 0's and core 4's bank
wake registers and port gate, the same input paths whose hold cells the last repair had sped up. Setup and hold of
the core port inputs meet at those registers, so neither order of repair closes both; the trial's stage is not
used further.

On the global route's estimate the worst setup path runs from the core reset synchronizer into the enable of the
read return's completion gate, through a ``BUFx2`` that drives 80 fF (287 ps of slew) and a ``NAND2x1`` whose output
takes 703 ps. The stage's electrical repair then fixed 447 slew and 6 capacitance misses with 796 buffers; the
stage reports timing only before that repair, so the figure after it is not known. The next paths, -319 ps from
core 1's read pointer into the entry ready registers of cores 3 and 4, are the core port paths of the R23 record.

.. image:: images/r25_groute_congestion.png
   :width: 480
   :alt: R25 global-route congestion: the north band above the bank row is the hottest region, then the south band

.. image:: images/r25_cts_clock.png
   :width: 480
   :alt: R25 clock tree at the tree stage: tree wires and register clock arrivals at SS, 465 to 555 ps

The hresetn paths
-----------------

With the narrowed exceptions, these checks were read on the tree stage's database with placement parasitics, in
a scratch OpenROAD session that sources ``flow/common.tcl``, loads ``3_cts.odb`` with ``::clock_tree_built`` set,
and reports the paths from ``hresetn`` at each corner in each mode:

.. list-table::
   :header-rows: 1

   * - mode
     - hold at FF, worst
     - setup at SS, worst
     - synchronizer bound (SS)
   * - ``func``
     - +17.68 ps (``error_second_reg``), +27.97 ps (``data_valid_reg``)
     - +1,191.32 ps (``data_index[1]_reg``)
     - +1,333 ps at ``u_stage_first/SETN``
   * - ``shift``
     - +20.98 ps (``error_second_reg``)
     - met
     -

The flow mode repairs hold on the ``func`` path, since it is functional there; the ``shift`` path through the test
bypass is repaired by no stage, and met on its own. These are tree-stage figures; the routed ones follow
below.

The router's passes
-------------------

The router ran with 12 threads from 05:30, with the CI run and the trial tree stage beside its first passes. Its
counts are close to R23's pass for pass, and its times are shorter, since R23 ran beside more trials.

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - time
     - R23 (R21 after pass 13)
   * - initial
     - 48,932
     - 28:22
     - 45,174
   * - 1
     - 15,462
     - 43:32
     - 14,369
   * - 2
     - 14,268
     - 34:29
     - 13,189
   * - 3
     - 2,566
     - 19:46
     - 2,541
   * - 4
     - 1,120
     - 7:43
     - 874
   * - 5
     - 582
     - 6:54
     - 469
   * - 6
     - 376
     - 4:25
     - 307
   * - 7
     - 312
     - 3:27
     - 220
   * - 8
     - 245
     - 4:35
     - 197
   * - 9
     - 136
     - 3:51
     - 136
   * - 10
     - 29
     - 4:16
     - 64
   * - 11
     - 15
     - 3:39
     - 26
   * - 12
     - 12
     - 3:15
     - 22
   * - 13
     - 11
     - 2:22
     - 18
   * - 14
     - 11
     - 2:24
     - 18
   * - 15
     - 10
     - 2:34
     - 17
   * - 16
     - 10
     - 2:03
     - 17
   * - 17
     - 11
     - 8:43
     - 
   * - 18
     - 11
     - 1:33
     - 
   * - 19
     - 2
     - 9:09
     - 
   * - 20
     - 2
     - 0:52
     - 
   * - 21
     - 0
     - 5:22
     - 

The router ended after its 21st pass with no violation, in 3 hours 24 minutes (30.3 CPU hours, peak 30.6 GB), where
R21 and R23 stalled at 17 to 18 from their thirteenth pass (R23 was stopped there). Its report file is empty, and
``check_antennas`` finds nothing. This is the first run at the specification's outline whose router ends clean.

Routed and extracted
--------------------

The route stage's own report on ``4_route.odb``, with its SPEF at both corners, before the swap ECO:

.. code-block:: text

   4_route timing, setup at SS and hold at FF (ps):
   worst slack max -288.55
   tns max -359451.12
   worst slack min -48.02
   Design area 16618 um^2 60% utilization.

.. list-table::
   :header-rows: 1

   * -
     - R25, routed
     - R23, routed, before the swaps
   * - setup at SS
     - -288.55 ps (-359,451 ps in all)
     - -179.35 ps
   * - hold at FF
     - -48.02 ps
     -
   * - cell area
     - 16,618 um2 (60%)
     - 16,137 um2 after the swaps

The worst setup path runs from core 4's read pointer into bank 4's SRAM write enable. About 1,100 ps of it is
logic, as in the R23 record, and its last two cells are an ``INVx1`` that drives 29.4 fF of routed wire (332 ps of
slew) and the ``AOI21x1`` behind it (196 ps), the slew on routed nets that R24's electrical check counts. The next
paths, -240 ps, are core 1's read pointer into the entry ready registers of cores 4 and 0. The worst hold paths are
the core port inputs of the tree stage (``core_req_valid[4]`` into core 4's ``entry_valid[1]``). These figures read
the same on the router's snapshot after pass 14, taken while the router ran, within 1.1 ps.

The hresetn paths on the routed, extracted database, each mode in a scratch OpenROAD session of its own that loads
``4_route.odb`` and ``4_route.spef`` with the sign-off mode set (``KOCHIA_MODE``):

.. list-table::
   :header-rows: 1

   * - mode
     - hold at FF, worst
     - setup at SS, worst
   * - ``func``
     - +14.12 ps (``error_second_reg``)
     - +1,202.54 ps (``data_index[1]_reg``)
   * - ``shift``
     - +15.23 ps (``error_second_reg``)
     - +1,535.99 ps (``ahb_hreadyout``, through the test bypass)

Both modes meet setup and hold on the narrowed constraints with routed wires.

The swap ECO
------------

``make build/pnr/4_eco.odb`` then ran the threshold-swap ECO of the chain (``flow/eco.tcl`` and
``flow/eco_apply.py``) on the routed database, in 14 minutes::

    eco: 3061 cells swapped to another threshold, 15 resizes put back
    4_eco timing, setup at SS and hold at FF (ps):
    worst slack max -219.44
    tns max -64060.18
    worst slack min -48.02
    eco_apply: 3061 cells swapped to another threshold, wires of 65378 signal nets unchanged

The 15 resizes put back are hold cells that the repair had turned into ``BUFx4_ASAP7_75t_SL``, as in R23. Setup
went from -288.55 to -219.44 ps (R23: -179.35 to -91.73 ps), and its worst paths now run from core 7's entry
address register into the write enables of banks 4 and 6 (-219.44 and -173.16 ps), through the routed slew of the
path above. Hold is unchanged, since swaps only speed cells up.

The final stage (``make build/pnr/reports/5_final.png``: ``flow/final.tcl`` and the layout picture) then wrote the
final database with the same figures (setup -219.44 ps, TNS -64,060.18 ps, hold -48.02 ps, 16,618 um2 at 60%).

.. image:: images/r25_final.png
   :width: 720
   :alt: R25 final layout with a legend of units: core ports north, the bank row in the middle, bank controls south
         of it, header ingress and payload engine along the south edge

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=8`` ran at commit 600c2b9 on this build folder, whose content
stamps all matched (the commits after ae06440 change documents and run records only). It wrote the GDS and views
from the final database and ran ``signoff run`` in both modes beside the project's checks, in 73 minutes in all. The
verdict::

    SIGNOFF FAIL kochia_spl (not signed off): 21 passed; failed: grid, routing, lvs, goals, record;
    open: ir, slack, clocks, electrical; not applicable: frozen, antenna, levels, faults

Routing, lvs and record failed only because their pending rows found nothing left to excuse. The router's clean
end holds in sign-off's count, the GDS traces to the cells' pins without a short, and the deck ran clean on its 62
windows.

.. list-table::
   :header-rows: 1

   * - check
     - R25
     - R24
   * - routing, lvs
     - pass (0 violations, 0 shorts)
     - 12 violations, 2 shorts
   * - setup at SS
     - -219.44 ps (1,405 endpoints, -63.1 ns)
     - -91.73 ps (398, -5.95 ns)
   * - hold
     - -46.4 ps at SS, -39.1 at TT, -33.6 at FF (core port inputs)
     - -17.2, -29.6, -36.86 ps
   * - recovery at SS
     - -73.5 ps, ``rst_n`` into its synchronizer
     - pass
   * - slew at SS
     - 1,293 pins over 0.32 ns (up to 0.506 ns)
     - 2,188 (up to 0.576 ns)
   * - clock slew at TT
     - 363.3 ps (92 pins over 60 ps)
     - 235.3 ps (380 pins)
   * - port skew at SS
     - 68.1 ps against 55.6 ps (372 of 3,101)
     - pass
   * - die
     - 213.7 x 135.5 um, 28,969 um2 (limit 28,600)
     - 211.9 x 134.2 um, 28,434 um2
   * - wire
     - 939,457 um, 976,745 vias
     - 893,970 um

Three failures are new:

- grid. The supply pins of ``max_length20053``, a BUFx12f buffer that ``repair_clock_nets`` put on the clock net
  ``delaynet_60_clk`` in the tree stage, are on no net. The tree stage joined the supplies before that repair and
  then kept every clock cell from later changes, and the route stage's ``global_connect`` skips kept cells
  (``ODB-0383``). The IR run stops on the same buffer, so this run has no drop figure. The final stage's
  ``check_power_grid`` did not see it, since it looks only at the cells on a supply net.
- goals. The floorplan script sized the core from 8,413.6 um2 of cells (flops at scan size) and 6,413.8 um2 of
  macros at 54%, and the second control-word register's flops made the die 28,969 um2 against the specification's
  28,600.
- recovery. ``rst_n`` enters through a BUFx2 input buffer that drives 39.8 fF to the synchronizer, with 373 ps of
  slew at its pins, so the set and reset pins miss their max-delay bound by 73.5 ps at SS. It passes at TT and FF.

The worst setup path is that of the swap ECO above, into bank 4's write enable. The hold misses are on the core port
inputs (``core_req_addr`` and ``core_req_valid`` into the entry registers), as at the tree stage. The output setup
misses, 129.3 ps at worst, are on the event outputs of core 0. The narrowed ``hresetn`` paths are timed: the shift
mode's output setup through the test bypass to ``ahb_hreadyout`` passes with 1,536 ps, and no ``hresetn`` path is
among the hold misses.

The project's checks on the final netlist all passed: no control output unknown after reset in RTL or netlist,
SLVT 16.6% (10,662 of 64,393 cells), 98.2% of flops behind a clock gate, idle 13.9% and quarter 37.0% of full-load
standard-cell power at TT (estimates), no SRAM enabled in the idle window, 12 of 12 scan chains shift (11,274 flops),
utilization 60.0%, clk skew 322 ps with insertion 399 to 599 ps at SS. ``make views-check`` passed on the new views.

The flow of c293bd9 takes up the three new failures for R26: the core at 55%, the supplies joined after
``repair_clock_nets``, 20% slew and capacitance margins in the electrical repair after global route (which also
covers the ``rst_n`` buffer), and a final-stage check that stops on any supply pin off its net. That check stops on
this database, naming ``max_length20053/VDD`` and ``max_length20053/VSS``.

ECO trials on the swapped database
----------------------------------

Two scratch sessions on ``4_eco.odb`` (the swapped database, before fill) looked again at the router after the ECO
with new cells, which counted about 1.4 million violations at 30% of its first pass in R09 and R24.

- Probe. Only the wires of 20 signal nets (every 3,000th) were removed, the nets marked for the incremental global
  route, and the router run for its first pass on 4 threads. It counted no violation at 10% and 20% and 571 at 30%
  and 40% (28 minutes, 26 GB), and was stopped there.
- ``flow/eco_cells.sh`` as committed (``ECO_CELLS=1``), 12 threads for the router. The moves without buffering
  stopped with RSZ-0074 at -108.5 ps, and the sizing pass resized 866 cells and ended at -108.54 ps (TNS
  -3,358 ps, worst at ``core_event[0]``). Hold repair put in 510 delay cells and ended at -8.33 ps. Legalization
  changed 1,202 cells, and 2,625 changed nets and 11,869 nets of neighbouring cells lost their wires. The router's
  first pass then counted no violation at 10% and 20% and 1,176,542 at 30%, and was stopped.

Two more sessions tested two suspects:

- The ECO's new and resized cells reach the router without supplies, since ``global_connect`` runs only after
  it. A copy of the stage that joined the supplies before the router (scratch script, not committed) counted
  exactly 1,176,542 at 30% again, then 1,915,981 at 60%, and then stopped with ``checkConnectivity break`` on
  several nets, the clock leaf nets of bank 7's store queue among them.
- The threshold swaps. The 20-net probe on ``4_route.odb``, before the swaps, counted 571 at 30% as on the
  swapped database.

So neither the supplies nor the swaps cause the count. Every run reported its first count at 30% of the pass,
but R26's route stage also reports none before 30%, so that says nothing of where the markers lie. The probe
shows that rerouting even a few nets raises markers that the route stage's last pass did not have. Where they lie
is not known, since the router writes its marker report only at the end of a pass, and no session reached it. A
probe run to the end of its first pass, with the memory for it beside the next run, is the next step.

A third scratch session ran that probe on the stage's placed database (``4_eco_cells_placed.odb``, written after
legalization in the second session). It chose the nets to route again as the stage does, from a snapshot of
``4_eco.odb``, but kept as routed the 1,729 clock nets that only neighbouring flops would have added. That left
1,202 changed cells, 2,625 changed nets and 11,137 neighbour nets, whose wires were removed. The router ran to the
end of its first pass on 12 threads (49 minutes, 36 GB):

.. list-table::
   :header-rows: 1

   * - point of the first pass
     - violations
   * - 10% and 20%
     - 0
   * - 30% to 50%
     - 1,213,734
   * - 60% and 70%
     - 1,976,001
   * - 80% and 90%
     - 2,752,596
   * - 100%
     - 3,252,556

So the clock nets are not the cause either. At the end of the pass the router reported ``checkConnectivity
break`` on 8,186 nets (11,129 ``pin not visited`` lines), and the session ended there without its marker report.
None of the 8,186 nets has a changed pin list or a pin on a changed cell (a comparison of the two databases'
instance and net dumps), and none has a cell within the neighbour margin of a changed cell (a check of the cell
boxes on the placed database). So every broken net was left as routed, and on the placed database each of the five
read by hand (``_00001_``, ``_00006_``, ``_00017_``, ``_00038_``, ``_00056_``) has its wire and guides that cover its
pins. The router therefore broke routes that the ECO did not touch, which the 20-net probe without cell changes
never did. Why is not known; the next step is a probe with the new cells placed but only a few nets' wires
removed, to tell the cell changes from the number of nets routed again.

Not run
-------

``make power-table`` on R25's layout, since its drop map needs the buffer's supplies, so the IR drop has no R25
figure. ``make bist-netlist`` did run on R25's netlist and passed, with the injected faults reported on all eleven
macros (zero-delay).
