R19 and R20 The router's search-and-repair at the new outline, and the tree kept as balanced
=============================================================================================

R19 is a clean ``make signoff`` of commit 0805f0d (the flow of 407d64b) in a clone beside the locked limits, with
the router's search-and-repair to its end (``ROUTE_END_ITER`` empty) and the flow's pinned thread counts (6, and
12 for the router). R20 is the tree stage of the next flow commit (``flow/cts.tcl`` below) on R19's placement,
copied into a second build folder, followed by the route stage's global route and electrical repair in a scratch
session (``flow/route.tcl`` up to its global route database). The two ran side by side. R20 did not reach the
router, since two router runs do not fit in the machine's memory (R19's peaked at 31.3 GB).

R19: the stages up to the router repeat R18
-------------------------------------------

Every figure that R18 recorded up to the router's initial pass came again in R19 from the same commit's flow: the
leaf means before balancing (415.7 to 553.4 ps), the 25 balancing buffers in four passes, setup -247.09 ps and
hold -67.71 ps with the tree built, 2,043 HB4xp67 hold cells, -60.63 ps and -18.74 ps after the tree stage, 11
extra global route iterations for 1,025,476 um, and 45,160 violations after the router's initial pass. The flow
therefore repeats exactly at its pinned thread counts from a clean build, as R17's tree stage did.

R19: the router's search-and-repair
-----------------------------------

The first search-and-repair passes at the specification's outline, from the router's log:

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - time
     - CPU time
     - peak memory
   * - initial
     - 45,160
     - 49:28
     - 9:23:50
     - 27.7 GB
   * - 1
     - 13,984
     - 67:12
     - 12:37:23
     - 31.3 GB
   * - 2
     - 13,019
     - 53:30
     - 9:54:06
     - 31.3 GB
   * - 3
     - 2,182
     - 31:54
     - 5:59:09
     - 31.3 GB
   * - 4
     - 905
     - 12:13
     - 1:50:03
     - 31.3 GB
   * - 5
     - 412
     - 6:46
     - 0:45:10
     - 31.3 GB
   * - 6
     - 290
     - 5:25
     - 0:22:24
     - 31.3 GB
   * - 7
     - 197
     - 6:12
     - 0:18:45
     - 31.3 GB

The initial pass took 49 minutes against R18's 23 with the same result: R20's tree stage and global route ran
beside it. The first pass cut the violations by 69%, the second by 7%, and from the third pass on they fell
fast: 2,182, 905, 412 and 290 after passes 3 to 6, each pass
shorter than the one before. After the second pass, end-of-line keep-outs led (3,246
on M2, 1,692 on M4, 946 on M3) beside 333 M1 spacing violations; after the sixth, 290 remain (84 M2 end-of-line
keep-outs, 37 M2 shorts, 23 M3 shorts), none on M1. The initial pass and passes 1 to 6 took 3 hours 47
minutes together. The seventh pass left 197 in 6 minutes, and the run was stopped 2 minutes into the eighth,
when its working time ended; R19 has no routed database. R21 routes R20's database to the end.

R20: the tree kept as balanced
------------------------------

Cause
^^^^^

R18's registers clocked as early as 459.1 ps at the tree stage although the balancing had set every leaf mean
at 505.5 ps or later. A scratch script timed every ``clk`` register of R19's tree database and followed the
earliest back to the root. The earliest, core 7's entry 1 data registers at 459.1 to 462.5 ps, hang below the tree's
root, the trunk buffers, the tree builder's delay buffers, balancing buffer ``clock_balance_2`` and leaf buffer
``clkbuf_leaf_11_clk``, all of them SL cells, although the tree builder places LVT buffers only and the balancing
places RVT BUFx2. The setup repair after the balancing had swapped them: it reported 385 threshold swaps in its
first call and 132 in its last. 1,542 of the 10,519 registers clocked before 490 ps.

Change
^^^^^^

``flow/cts.tcl``: once the SRAM clock pins are on the register tree, every buffer that drives a clock net is
flagged don't-touch, so no repair resizes or swaps it; the flag is saved in the database, so the route and ECO
stages keep the tree too. The clock gates are not flagged, since a flagged gate's enable pin cannot take a
buffer: the first R20 attempt stopped in ``repair_design`` with RSZ-3006 on ``g_bank[6]``'s read gate. No repair
can resize a gate anyway, since the dont-use list bars every ICG master. After the last repair the stage compares
the master of every tree cell with the one it had before the repairs and stops on any change. A scratch probe
on R19's tree database swapped the root buffer to RVT and the comparison named it.

Figures
^^^^^^^

.. list-table::
   :header-rows: 1

   * -
     - R19 (0805f0d)
     - R20 (tree kept)
   * - setup repair after the tree: first call
     - -67.08 ps, 122 endpoints, 385 threshold swaps
     - -24.93 ps, 4 endpoints, 377 threshold swaps
   * - hold cells
     - 2,043 HB4xp67
     - 1,979 HB4xp67
   * - setup and hold after the tree stage
     - -60.63 ps (-188.47 ps in all), -18.74 ps
     - -18.49 ps (-262.04 ps in all), -8.65 ps
   * - register clock arrivals (``make pnr-clock-image``)
     - 459.1 to 583.6 ps (124.5 ps), mean 508.7 ps
     - 505.0 to 586.9 ps (81.9 ps), mean 529.1 ps
   * - global route: extra iterations, wire length, usage
     - 11, 1,025,476 um, 40.62%
     - 10, 1,022,720 um, 40.52% (M2 54.6%, M3 50.0%, M4 51.9%)
   * - global route: setup and hold on the estimate
     - -156.2 ps (-35,890 ps in all), -38.3 ps
     - -155.35 ps (-39,922 ps in all), -49.72 ps

The register arrivals now keep the balancing's window, apart from the one late leaf that the balancing reports
(10 registers of the payload engine's pull issue at 579.1 ps). The figures of both columns come from the same
placement.

On the global route's estimate setup did not change. Its worst path runs from ``pay_wr_mask[6]_reg`` of the
payload engine's read return, clocked at 621.6 ps on that estimate, to the address pins of bank 5's SRAM,
clocked at 489.0 ps: the SRAM taps sit about 80 ps before the mean arrival on purpose, for the 50 ps of hold that
the SRAM views ask on every input, and the path also pays about 190 ps for a wire buffer that drives it across
the die from the payload engine in the south band. That path, and not the spread of the registers, limits setup
before routing now. Hold on the estimate is worse than R19's (-49.72 against -38.3 ps); the hold repair of the
ECO stage on the routed database is meant for that, and has not run on either.

.. image:: images/r20_cts_clock.png
   :width: 480
   :alt: Clock tree of R20 at the tree stage: tree wires and register clock arrivals at SS, 505 to 587 ps

Not run
-------

R20's router, its ECO stages and sign-off; R19's later router passes, its ECO stages and sign-off, which were
still to come when this record was written.
