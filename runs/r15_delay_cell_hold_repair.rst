R15 Delay cells for hold repair, and M4 to M7 derated less in global route
=========================================================================

This run follows up R14's limit, the demand that the clock tree stage adds before global route. It is not a clean
``make signoff``: it restarted from R14's placed database (commit 535ab83, ``build/pnr/2_place.odb``), in a clone
of ef431cb beside the locked limits with the one change below in ``flow/cts.tcl``, and made ``make signoff`` take the
floorplan and placement stages as built::

    make signoff -o build/pnr/1_floorplan.odb -o build/pnr/2_place.odb (and the stages before them)

A second clone did the same on the placed database of R14's band trial (north band 0.49 of the height outside the
bank row). Both ran the tree stage with 6 threads each, side by side. Their global routes with the flow's settings
were stopped, and the global and detailed routes below ran in scratch sessions on the first clone's tree database,
with the settings that each names.

Changes
-------

- ``flow/cts.tcl``: hold repair may use the kit's RVT delay cells, HB1xp67 to HB4xp67, which the platform's
  dont-use list (``*xp*``) bars with every other small cell. They are freed for the hold repair alone and barred
  again after it (commit f929f51).
- ``flow/route.tcl``: global route derates M4 to M7 by 0.15 in place of 0.25, and reads the SDC again on the
  routed estimate of the tree's wires (commit 3da688f), from the trial below.

Later commits from this run's trials: the north band at 0.49 (5006237), hold repair without the input margin and
an ECO stage with new cells (b4f9191), and padding at the later legalizations, tried and taken out again (d394df4,
c7c2dc7).

Cause
-----

In R14 the tree stage grew the placed wire length from 740,982 to 812,480 um, about 48,000 um of it in the nets of
10,956 hold buffers, and global route after it stopped with 127 units of overflow. OpenROAD's hold repair picks one
buffer for the whole design, the one with the most delay for its area among the cells it may use. With the
``*xp*`` cells barred that is RVT BUFx2, about 13 ps at FF, so each endpoint took a chain of three or more. HB4xp67
gives about 34 ps at FF in 1.4 times BUFx2's area, from the kit's FF Liberty at its smallest load and slew.

Clock tree stage
----------------

The tree itself is R14's (the stage is deterministic at the same thread count up to the hold repair, and its log
matches R14's line for line there). From the flow reports, placement parasitics:

.. list-table::
   :header-rows: 1

   * - 
     - R14
     - R15
     - R15 on the band trial's placement
   * - hold endpoints before repair, worst (FF)
     - 3,394, -149.4 ps
     - 3,394, -149.4 ps
     - 3,243
   * - cells added by hold repair
     - 10,956 BUFx2
     - 3,844 HB4xp67 and 14 BUFx2
     - 3,521 HB4xp67 and 3 BUFx2
   * - setup after the stage (SS)
     - -68.6 ps, -13,983 ps in all
     - -19.8 ps, -1,024 ps in all
     - -11.6 ps, -568 ps in all
   * - hold after the stage (FF, 40 ps input margin)
     - -38.1 ps
     - -54.5 ps
     - -67.3 ps
   * - cell and macro area
     - 16,618 um2 (62%)
     - 16,191 um2 (60%)
     - 16,192 um2 (60%)
   * - half-perimeter wire length after legalization (the legalizer's report)
     - 812,536 um
     - 782,115 um
     - 782,093 um
   * - stage time
     - 48 minutes
     - 64 minutes, two stages side by side
     - 

The setup repair after the hold repair removed 620 buffers and resized 644 cells. Of the 3,858 hold cells, 3,244
are left at the end of the stage (counted by name in the database): 3,118 HB4xp67, and 118 that the setup repair
sized up to SLVT BUFx4. Hold after the stage ended at -54.5 ps with the flow's 40 ps input margin (R14 kept 10,492
of its hold buffers, 10,446 of them RVT BUFx2). The
worst are input paths into core ports' entry registers, whose clock arrives 82 ps after the mean arrival at FF
(343.2 against 261.1 ps), so that the input needs 126 ps of delay at FF, which its setup budget cannot give at SS.

Timed again in a scratch session on this database, with the SDC read after the placement estimate, the flow-mode
SDC leaves 704 endpoints below zero at FF with its 40 ps input margin (701 from input ports) and 42 with the
margin at 0 (39 from input ports, 27 below -10 ps). That session reads the worst hold 24 ps worse than the flow's
report (-78.9 against -54.5 ps); the cause was not found. A second hold pass that weighs setup, run there with
the margin in place, took the worst hold only to -71.4 ps and setup from -19.8 to -39.4 ps (RSZ-0064), since
the worst misses are those input paths. The flow now repairs input hold without the margin and leaves what
routing costs to an ECO stage on the routed, extracted database (``flow/eco_cells.tcl``, not yet run on a routed
database).

Legalization after the tree had no cell padding, since the placement step's padding is a session setting that the
tree stage did not repeat. In this run's tree database 8,106 of 61,846 neighbouring cells in a row abut, 2,670 of
them beside a delay cell, against none in the placed database (a count by script over every row). With the padding
set again, the same database legalized with none abutting, moving cells 8 um at most, and its wire length rose
from 782,115 to 790,814 um.

Global route after the tree
---------------------------

The flow's global route, at 0.25 on every layer, ran on both tree databases after their tree stages. On this
run's it had logged 30 extra iterations when it was stopped an hour in, and on the band trial's 23. Its overflow in
R14 sat on M4 (62) and M6 (52), which hold no standard-cell pins, so the next settings leave M2 and M3 as they
were and derate the layers above less. Each was a scratch session of ``global_route -congestion_iterations
50`` on this run's tree database, or on the band trial's where named:

.. list-table::
   :header-rows: 1

   * - adjustment
     - extra iterations
     - overflow
     - wire length
     - usage
     - time
   * - 0.25 on M2 to M7 (the flow's, R15)
     - 30 or more
     - not cleared
     - 
     - 
     - stopped after 64 minutes
   * - M2 0.5, M3 0.35, M4 to M7 0.15
     - 50
     - 90 (M4 44, M6 42, M2 3, M5 1)
     - 1,192,122 um
     - 50.9%
     - 89 minutes, GRT-0116
   * - M2 and M3 0.25, M4 to M7 0.15
     - 15
     - none
     - 1,053,965 um
     - 41.8%
     - 9 minutes
   * - the same, band trial's database (north band 0.49)
     - 13
     - none
     - 1,036,145 um
     - 41.3%
     - 9 minutes

With M4 to M7 at 0.15 the route used M2 54.9%, M3 50.5%, M4 51.2%, M5 34.0%, M6 43.1% and M7 15.0%. The
hot spot is where R14 had it, in the north band between x = 20 and 130 um (picture below, from
``flow/congestion_image.py`` on this route's guides and the placed DEF), but within capacity. Derating M2 by
0.5 and M3 by 0.35, to leave more of them to pin access, left the route 90 units short even with the upper layers
freed.

.. image:: images/r15_groute_congestion.png
   :width: 640
   :alt: R15 congestion after global route with M4 to M7 at 0.15: the north band hot spot between x = 20 and 130 um, within capacity

Setup on the global route's estimate is far from the tree stage's:

.. list-table::
   :header-rows: 1

   * - 
     - this run's database
     - band trial's database
   * - setup (SS)
     - -265.7 ps, -347,009 ps in all
     - -244.7 ps, -114,923 ps in all
   * - hold (FF, 40 ps input margin)
     - -98.7 ps
     - -80.9 ps

The worst setup path runs from a core 7 entry register in the north band to a bank 6 store-queue register south of
the bank row. Its launch clock arrives at 578.6 ps and its capture clock at 406.3 ps, so the tree's spread costs
it 172 ps, and on the routed estimate one net of the path carries 71 fF (36 fF on the placement estimate) and
slows the NAND2 after it to 291 ps. On the placement estimate the worst path between the same two registers
meets setup by 116.1 ps. A scratch
session that ran ``repair_design`` on the global route's estimate took the worst setup to -117.9 ps on 1,764
endpoints; the flow's route stage does the same repair, with the route kept up to date. Setup repair after it
showed no progress in 52 minutes and was stopped, as R14's stage comment records for the same repair.

The worst hold on that estimate is a scan path between neighbouring registers of bank 6's load arbiter, whose clocks
arrive 139 ps apart at FF (246.9 and 386.1 ps). The cause was not traced.

Detailed route
--------------

The router started in a scratch session on the global route above (this run's database, M4 to M7 at 0.15) with
10 threads, without the flow's electrical repair after global route. Its initial pass took 61 minutes (peak
26.3 GB) and left 50,536 violations (R10: 38,170 at the old outline; R11: 54,626)::

    [INFO DRT-0199]   Number of violations = 50536.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    935      0    858      0     87      0     36      0
    EOL                  0      0   2717      0    773      0    711      0    124      0     16      0      9
    Metal Spacing      529      0   1293      0   2450      0   2510      0    526      0     51      0     28
    Recheck              5      0   3611      0   2488      0   1003      0    448      0    137      0     21
    Short                0      1   4803    231   1749     80   2066     85    540     24    298      4      5
    eolKeepOut           0      0  11796      0   2832      0   3961      0    586      0     81      0     27
    Total wire length = 914587 um.

As in R10, the end-of-line keep-outs on M2 lead (11,796), then M2 shorts (4,803). The first search-and-repair
pass reached 10% in 11 minutes, which puts a whole pass near 100 minutes, and it was stopped to free the threads
for the trial below.

Padding after the tree
    This run's tree database was legalized again with the placement step's padding (one free site beside each
    cell; cells moved 8 um at most) and routed again in a scratch session: global route with M4 to M7 at 0.15,
    then the router's initial pass on 12 threads. Global route needed 18 extra iterations for 1,081,567 um
    (42.8%), and the initial pass took 63 minutes and left 51,580 violations, with 11,862 end-of-line keep-outs and
    5,009 shorts on M2. That is no better than without the padding (50,536, 11,796 and 4,803), so the padding was
    taken out of the tree and route stages again (c7c2dc7, after d394df4) and the abutting cells are not the cause
    of the M2 violations.

Where the violations sit
    The padded pass's report, binned by the lower edge of each of its 34,186 entries, puts 21,527 (63%) between
    y = 90 and 130 um in the north band, 481 above it, 10,285 in the south band (y below 50 um) and 1,893 in the
    bank row's channels. Along x the 19,530 M2 entries spread from 20 to 180 um with the most between 40 and 100 um.
    Binned by x modulo the 5.4 um strap pitch, the 0.54 um under the M5 straps, which is 10% of the width, holds
    12.3% of the M2 entries but 20.5% of M3, 25.9% of V3 and 30.5% of M4 (3,285 of 13,040 on those three layers;
    R11 had 28% before the single-cut stacks). M4 shorts lead there (1,014). The stacks from the rails to the
    straps, one at every rail crossing under every strap, still crowd M3 and M4, which a wider strap pitch would
    halve at some cost in IR drop (R10: 1.63% against the specification's 2.4% at this pitch); not tried. The north
    band is where the core ports meet the read crossbar and where global route is most congested, so the router's
    load and the global router's hot spot are the same place.

What the run decides
--------------------

- Hold repair uses the RVT delay cells (f929f51). On the same tree it added 3,858 cells in place of 10,956, setup
  after the stage improved from -68.6 to -19.8 ps, and the stage's wire length from 812,536 to 782,115 um.
- Global route derates M4 to M7 by 0.15 (3da688f). It is the first route after the tree at this outline that
  clears its overflow well inside its iterations (15 of 50, 9 minutes), where R11 needed 49 and R14 did not clear.
- The north band takes 0.49 of the height outside the bank row (5006237): fewer hold cells, better setup after the
  tree and 1.7% less routed wire than at 0.47.
- The tree and route stages legalize without padding, as before (d394df4 tried it, c7c2dc7 took it out).
- Input hold is repaired without the 40 ps margin, and an ECO stage with new cells repairs hold on the routed and
  extracted database (b4f9191). It has not yet run on a routed database.
- Routing stays open. The global route is no longer the limit; the router is, with 50,536 violations after its
  initial pass and a search-and-repair pass near 100 minutes at 10 threads, so a route to the end would take longer
  than a session leaves after the stages before it. Padding after the tree did not help (51,580). 63% of the
  violations sit in the north band, so the next attempt is at that band's load: the placement of the read crossbar
  and the bank controls (review finding C-7) and the band's share of the height, and at the rail-to-strap stacks
  under the M5 straps, which still hold a quarter of the M3, V3 and M4 violations.
- Setup on routed wires is the next limit after routing. The estimate after global route is -245 to -266 ps
  before repair and -118 ps after electrical repair, and the worst paths pay the tree's spread between the late
  core-port registers and the early store queues (172 ps on the worst).

Not run or not checked
----------------------

- This is not a clean run: the floorplan and placement are R14's (and the band trial's), and the global and
  detailed routes ran in scratch sessions with the settings named above, not through ``flow/route.tcl``. The
  flow's own route stage, the ECO stages, the final database, GDS, the views and the ``signoff run`` did not run,
  so no sign-off check has a figure from this run, and R10's stand in ``signoff/pending``.
- The router ran its initial pass only, in both trials, and without the route stage's electrical repair; the
  first search-and-repair pass was stopped at 10%.
- The tree stage's second hold pass (weighing setup) and setup repair on the global route's estimate were tried
  in scratch sessions and are not in the flow.
- The abutting-cell counts come from a scratch script over the rows of each database; the delay-cell figures
  from the kit's FF Liberty at its smallest index.
- The tree is R14's: its spread (427 to 594 ps) and the port-register arrivals were not worked on here.
- The hold misses between neighbouring registers on the global route's estimate were not traced.
