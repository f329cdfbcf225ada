R18 M5 core straps at 10.8 um
=============================

A clean build at commit 407d64b in a clone beside the locked limits: ``make synth``, ``make pnr-clock-image`` and
``make build/pnr/4_route.odb ROUTE_END_ITER=0`` (the router's initial pass only, a trial), with the flow's pinned
thread counts (6, and 12 for the router). Beside it ran the repeat of R17's tree stage at 4347682 (R17 record) and,
for the first half hour, ``make ci``. The ECO stages, the router's search-and-repair and sign-off were not run.

Change
------

``flow/pdn.tcl``: the M5 core straps at a pitch of 10.8 um in place of 5.4 um. M6 stays at 5.4 um, M7 to M9 as
they were, and the macro grid's M5 straps over the SRAMs keep their 2.16 um.

Cause
-----

Every M5 strap takes a single-cut stack from the M2 rail up to M5 in every row of its net. After R15's initial
routing pass a quarter of the M3, V3 and M4 violations sat in the 0.54 um under the straps, about a tenth of the
pitch. Halving the straps halves the stacks.

The placement is not R17's: the placer reads the grid, and R18's placed database has 60,208 instances against the
repeat's 60,217, with 56,131 placed elsewhere. The comparison below is therefore of two placements from the same
netlist and floorplan, not of one.

Figures
-------

.. list-table::
   :header-rows: 1

   * -
     - R17 (5.4 um)
     - R18 (10.8 um)
   * - tree stage: leaf means before balancing
     - 410.4 to 555.4 ps
     - 415.7 to 553.4 ps
   * - tree stage: balancing
     - 28 buffers in 5 passes, window 509.1 to 579.1 ps
     - 25 buffers in 4 passes, window 503.3 to 573.3 ps, one leaf late
   * - tree stage: setup and hold with the tree built, before repair
     - -376.2 ps (-73,404 ps in all), -73.9 ps
     - -247.1 ps (-68,078 ps in all), -67.7 ps
   * - tree stage: hold cells
     - 2,202 HB4xp67
     - 2,043 HB4xp67
   * - tree stage: setup and hold after the stage
     - -16.24 ps (-225.12 ps in all), -29.31 ps
     - -60.63 ps (-188.47 ps in all), -18.74 ps
   * - register clock arrivals (``make pnr-clock-image``)
     - 507.4 to 583.6 ps (76 ps), mean 535.3 ps
     - 459.1 to 583.6 ps (125 ps), mean 508.7 ps
   * - global route: extra iterations, wire length, usage
     - 11, 1,029,133 um, 41.04%
     - 11, 1,025,476 um, 40.62% (M2 54.7%, M3 50.0%, M4 51.9%)
   * - global route: setup and hold on the estimate
     - -159.6 ps (-61,972 ps in all), -40.6 ps
     - -156.2 ps (-35,890 ps in all), -38.3 ps
   * - electrical repair after global route
     - 476 buffers in 251 nets, 52 resized
     - 433 buffers in 222 nets, 32 resized
   * - router's initial pass: violations
     - 48,147
     - 45,160
   * - router's initial pass: time, CPU time, peak memory
     - 64:55, 12.4 hours, 27.9 GB (beside another route trial)
     - 23:24, 4.5 hours, 28.1 GB (beside a tree stage and CI for part of it)
   * - setup and hold at the end of the route stage
     - not read
     - -114.17 ps (-32,097 ps in all), -38.25 ps

The R18 register arrivals reach down to 459.1 ps, although the balancing left every leaf mean at 505.5 ps or
later; the picture shows which registers. The cause has not been found: the leaf means average the
registers of a leaf, and the picture times each register after the stage's repairs.

.. image:: images/r18_cts_clock.png
   :width: 480
   :alt: Clock tree of R18 at the tree stage: tree wires and register clock arrivals at SS, 459 to 584 ps

Router violations by layer and kind
-----------------------------------

The boxes of the router's report (37,549 in R18, 40,054 in R17), read by a script of a scratch session:

.. list-table::
   :header-rows: 1

   * - layer and kind
     - R17
     - R18
   * - M2 end-of-line keep-out
     - 6,787
     - 7,031
   * - M2 short
     - 4,655
     - 4,393
   * - M2 recheck
     - 3,334
     - 3,653
   * - M2 end-of-line spacing
     - 2,476
     - 2,488
   * - M3 spacing
     - 2,518
     - 1,829
   * - M4 spacing
     - 2,427
     - 1,847
   * - M4 short
     - 1,990
     - 1,532
   * - north band, south band, bank row
     - 25,476, 12,343, 2,235
     - 23,804, 11,790, 1,955

In R18, of the M3, V3, M4 and V4 boxes outside the bank row, 672 of 15,076 (4.5%) lie within 0.1 um of a core
strap pair, the 0.51 um that each pair and its margin take of the 10.8 um pitch (4.7%): the gathering under the
straps is gone. The M2 end-of-line keep-outs and shorts, at the cell pins, are as before.

.. image:: images/r18_groute_congestion.png
   :width: 480
   :alt: Global route congestion of R18

IR drop
-------

A scratch session solved the static drop of both placed databases at SS (0.63 V) with a default activity of 0.2 on
every input and net, 1 mW in each SRAM, and the 27 bump points of each rail from ``flow/bumps.py`` (22.2 mW in
all, the same within 0.1% on both). This is a comparison of the grids only, not the specification's figure, and
it rests on the SRAM model:

.. list-table::
   :header-rows: 1

   * -
     - R17's grid (5.4 um)
     - R18's grid (10.8 um)
   * - VDD worst drop
     - 14.4 mV (2.29%)
     - 12.3 mV (1.96%)
   * - VDD mean drop
     - 3.54 mV
     - 4.06 mV
   * - VSS worst drop
     - 9.62 mV (1.53%)
     - 9.54 mV (1.51%)
   * - VSS mean drop
     - 3.50 mV
     - 3.97 mV

The mean drop rises by 13 to 15% with the longer rail runs. The worst drop is no higher on R18's placement; where
it lies was not read. The sign-off ``ir`` check at the workload's power has not run on the new grid.

Result
------

Adopted as a step, not a cure: the initial pass leaves 6% fewer violations (45,160) and took a third of R17's
time and CPU time, the M3 and M4 spacing and short counts fell by a quarter, and the violations no longer gather
under the straps. Setup with the tree built and on the global route's estimate is no worse. Still open: the M2
violations at the cell pins, which lead the count and sit two to one in the north band, the spread of register
arrivals that this placement gave (125 ps at the tree stage), and the router's search-and-repair, which has not
run.
