R10 Whole flow from a clean checkout
====================================

This run is the first ``make signoff`` from a clean checkout. The checkout was a fresh clone of commit b0daebd in a
folder of its own, with an empty ``build/``. The command was::

    make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=12 ROUTE_END_ITER=0

Every stage ran from the committed files: synthesis, floorplan, power grid, pins, scan, placement, clock tree,
routing, the ECO stage, the final database and GDS, the hand-off views, then ``signoff run`` in both modes with the
project's own checks beside it. ``ROUTE_END_ITER=0`` stops the detailed router after its initial pass. With the
default of 1 the chain would take about 6.4 hours by R08's stage times. This run is therefore dirtier in routing
than R08 and R09.

Two flow changes came in with b0daebd, both for the electrical misses of R09. Placement now gives each tie load its
own tie cell, and repairs the ``test_mode`` net with its case analysis lifted. Both were taken from the ECO with new
cells of R09, which had made the same repairs on a routed database.

Stage times
-----------

The times are from the build's file dates, on this machine with 15 cores.

.. list-table::
   :header-rows: 1

   * - stage
     - from
     - to
     - minutes
   * - synthesis, floorplan, grid, pins, scan swap
     - 06:23
     - 06:29
     - 6
   * - global placement
     - 06:29
     - 06:48
     - 19
   * - stitching, repair, legal placement, trial global route
     - 06:48
     - 06:54
     - 6
   * - clock tree and repair
     - 06:54
     - 07:24
     - 30
   * - global route, repair, detailed route (initial pass, 14 threads), fill
     - 07:24
     - 08:34
     - 70
   * - ECO (threshold swaps) and swap check
     - 08:36
     - 08:56
     - 20
   * - final database, SPEF, GDS, views, power sources
     - 08:57
     - 09:05
     - 8
   * - ``signoff run`` (-j 12) with the project's checks
     - 09:05
     - 10:30
     - 85

Placement
---------

The tie split and the ``test_mode`` repair gave::

    [INFO RSZ-0042] Inserted 199 tie TIEHIx1_ASAP7_75t_L instances.
    [INFO RSZ-0042] Inserted 15 tie TIELOx1_ASAP7_75t_L instances.
    [INFO RSZ-0034] Found 69 slew violations.
    [INFO RSZ-0038] Inserted 183 buffers in 69 nets.

R08's placement found 68 slew violations and inserted 173 buffers, so the ``test_mode`` net took one net and ten
buffers. The clock tree and its repair then ran as in R08 (2,745 hold endpoints, 6,492 hold buffers, -93.0 ps of
setup and -19.2 ps of hold after the tree).

Routing
-------

Global route ended with no overflow and 34.6% of the routing resources in use (M2 44.0%, M3 42.6%, M4 41.1%). The
congestion map shows the north band above the middle banks as the hot area, as in R08.

.. image:: images/r10_groute_congestion.png
   :width: 480

The router's initial pass took 56 minutes on 14 threads and left 38,170 violations (R08: 38,491 at the same point)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0   2230      0    459      0    407      0     69      0     11      0      3
    Metal Spacing      490   1003      0   2265      0   1296      0    398      0     88      0     12
    Short                0   3509    149   1082     34   1030     82    389     19    239      6     10
    eolKeepOut           0  10518      0   1579      0   1816      0    282      0     42      0      9

M2, the layer where the router reaches the cells' pins, holds 20,722 of them, and end-of-line keep-outs there
(10,518) are the largest group, while global route had no overflow. The next routing run should therefore work on
pin access in the dense rows (cell padding at legalization) before it works on the layer adjustments.

ECO and final database
----------------------

The ECO stage swapped 743 cells to another threshold and kept every wire::

    4_eco_before timing, setup at SS and hold at FF (ps):
    worst slack max -136.85
    tns max -75450.14
    worst slack min -27.43
    [INFO RSZ-0051] Resized 743 instances: 0 up, 0 up match, 0 down, 743 VT
    4_eco timing, setup at SS and hold at FF (ps):
    worst slack max -109.32
    tns max -444.26
    worst slack min -27.43
    eco_apply: 743 cells swapped to another threshold, wires of 65151 signal nets unchanged

The final stage's report, with the wires extracted again, gave the same figures.

.. image:: images/r10_final.png
   :width: 480

Whole sign-off run
------------------

``signoff run signoff/kochia_spl.toml -j 12 --record`` ran in both modes, with ``make signoff-checks`` beside it,
and the whole ``make signoff`` ended at 10:30, 4 hours and 7 minutes after it started. The run's lines, with the
pending reasons cut::

    PASS  rebuilt, placement, size, structure, grid, design, bench, crossings, macros, coverage, equiv, parasitics,
          corners, gatesim, power, ir, mutants, rtl, exceptions, constrained, sdc, goals
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 161 pins over; worst _80501_/B 0.3821 ns (at most 0.32)
    OPEN  slack        34 of 42 items passed
            fail setup/func/SS: -0.11017 ns, core_req_valid[7] to
              g_core[7].u_core_port.g_entry[0].u_entry_gate.u_icg/ENA; 18 of 22497 endpoints miss, by 0.4502 ns in all
            fail setup/func/TT: -0.009181 ns, the same path; 1 miss
            fail hold/func/FF: -0.026201 ns, core_req_valid[0] to g_core[0].u_core_port.core_req_ready_reg/D;
              193 of 22494 endpoints miss
            fail hold/func/SS: -0.015215 ns; 7 miss.  fail hold/func/TT: -0.020553 ns; 41 miss
    OPEN  lvs          6 of 7 items passed
            fail shorts: 1519 shorts: VDD to VSS to _00017_ to _00025_, ...
    OPEN  drc          3 of 19 items passed (1,040 hits in the 69 of the die's 345 windows that the deck ran on)
    OPEN  routing      4 of 44 items passed (28,492 violations, 4,882 shorts)
    OPEN  clocks       11 of 16 items passed
            fail port_skew/func/SS/clk: 0.09496 ns (at most 0.05555); 820 of 3081 port registers over
            fail slew/func/TT: 181.43 ps (at most 60), g_bank[6].u_bank_control.pending_row[7]_reg/CLK; 311 of 10749
    SIGNOFF OPEN kochia_spl (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical;
      not applicable: lock, frozen, antenna, levels, faults, record

The project's own checks all passed on the final netlist::

    CHECK four_state PASS 0 control output bits unknown after reset (build/pnr/5_final.v)
    CHECK vt_mix PASS 8.4% SLVT (limit 28%)
    CHECK clock_gating PASS 98.3% of flops gated (limit 90%)
    CHECK sram_idle PASS worst SRAM enabled in 0.00% of idle cycles
    CHECK power PASS idle 12.0% and quarter 35.4% of full-load standard-cell power (15.143 mW)
    CHECK scan_shift PASS 12 of 12 chains shift (10745 flops, longest 955)
    CHECK utilization_skew PASS utilization 51.0%; clk skew 353 ps, insertion delay 354 to 561 ps; hclk skew 189 ps

The power figures rest on the SRAM models and are estimates. Static IR drop was 1.63% on VDD and on VSS, and the
workload's power 33.1 mW, also estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - R09 (R08's two routing passes)
     - R10 (initial pass only)
   * - router violations (sign-off's count)
     - 8,164
     - 28,492
   * - shorts in the GDS
     - 437
     - 1,519
   * - DRC hits in 69 windows
     - 377
     - 1,040
   * - setup at SS
     - -89.7 ps, 10 endpoints
     - -110.2 ps, 18 endpoints
   * - hold at FF
     - -20.6 ps, 140 endpoints
     - -26.2 ps, 193 endpoints
   * - worst signal slew at SS
     - 11.1 ns, 430 pins over
     - 0.382 ns, 161 pins over
   * - clock slew at TT
     - 176.3 ps, 303 pins over
     - 181.4 ps, 311 pins over
   * - port skew at SS
     - 92.1 ps, 390 registers over
     - 95.0 ps, 820 registers over
   * - checks passed
     - 23
     - 22 (lock not applicable here)

The tie split and the ``test_mode`` repair closed the two large slew misses. The rest of the electrical misses,
the larger setup and hold misses and the extra shorts follow from routing that stopped after its initial pass.

Clock slew at the leaves
------------------------

Beside the sign-off run, the clock tree command alone was run with four sets of options on this run's placed database, in a
scratch folder, to find why leaf buffers sit far from their registers. Each variant built the tree, legalized it,
and counted the leaf nets whose buffer is more than 40 um (Manhattan) from its farthest register, and the clock
pins over 60 ps of slew at SS with placement estimates.

.. list-table::
   :header-rows: 1

   * - tree options added
     - leaf nets
     - over 40 um
     - clock pins over 60 ps
     - worst slew (ps)
   * - none (the flow's)
     - 1,281
     - 94
     - 373
     - 150.2
   * - ``-obstruction_aware``
     - 1,281
     - 94
     - 373
     - 150.2
   * - ``-sink_clustering_max_diameter 25``
     - 1,230
     - 94
     - 373
     - 150.2
   * - the same, ``-sink_clustering_size 10 -distance_between_buffers 40``
     - 1,284
     - 88
     - 328
     - 149.3

Adding ``-obstruction_aware`` gave the same tree as the flow's options, so it is either the default here or has no
effect on this floorplan. Legalization moved no leaf buffer far: the counts before it were within one net of those
after it. The worst leaf net hangs below the entry gate of a core port (``g_core[6].u_core_port.g_entry[1]``, 78
registers). On this run's tree database the entry's registers lie in the north band between x = 56 and 184 um, and
its leaf buffer at (155.6, 122.3) um drives seven registers between x = 155 and 174 um and one, ``address[1]``, at
x = 56.6 um, 106 um away. The cluster options do not reach such an outlier, since the spread is in the gated net's
own registers. A first leaf split was tried in the same scratch script, after the tree and before legalization. Every register
more than 30 um from its leaf buffer was moved to one new ``BUFx4`` for each net, placed at the centroid of those
registers. It touched 185 nets and 951 registers, and gave (SS, placement estimates)::

    before the split: 373 clock pins over 60 ps, worst slew 150.2 ps, clk setup skew 345.7 ps
    after the split:  204 clock pins over 60 ps, worst slew 168.9 ps, clk setup skew 447.5 ps

The far registers of a net can lie on both sides of its buffer, so one buffer at their centroid can be as far from
them as before (the worst new net reaches 114 um), and the added stage is not balanced against the rest of the
tree. A usable split needs the far registers clustered by place, one buffer for each cluster, and the tree's
balance restored, so it was not put in the flow.

Not run or not checked
----------------------

- The router's search-and-repair passes, on purpose (``ROUTE_END_ITER=0``).
- The ``lock`` check had no lock folder to compare with at the clone's location and reported n/a. The clone's
  limits file is the committed one.
- The new testbench phases of bfd2f70 (mutant survivors) came after b0daebd and are not in this run's ``bench`` or
  ``mutants`` checks. ``make ci`` on a clean clone of bfd2f70 ran them: 28 of 30 mutants caught, 20 of 20 in control.
