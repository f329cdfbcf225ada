R16 and R17 The tree as built against delay buffers at the roots of early subtrees
===================================================================================

R16 is the baseline: the tree stage of commit 17a1c8e on a placement built from 5006237 (whose stages up to
placement are those of 17a1c8e), in a clone of b49beba beside the locked limits, started as a clean ``make
signoff``. R17 is the same placement with the tree stage of commit 4347682, which adds delay buffers at the roots
of early clock subtrees. R17 ran ``make signoff ROUTE_END_ITER=0`` in a clone of 4347682 whose build folder was a
copy of R16's, so that the floorplan and placement stages were taken as built. Both tree stages ran with 6
threads, side by side with other runs. The global route of R16 ran in a scratch session (``flow/route.tcl`` up to
its global route database). The build folders of both runs were lost with the machine before their pictures were
copied here; the figures below were read from their logs and reports while the runs went on. The tree stage of R17
was run again later from a clean build at 4347682 (below).

Change
------

``flow/cts.tcl`` (commit 4347682) times the leaf drivers of ``clk`` after the tree builder, that is every buffer
or gate whose output net reaches register clock pins, at SS with placement parasitics. It takes a window from the
95th percentile of the register arrivals (each leaf weighted by its register count) down by 35 ps and up by as
much, and in up to ten passes puts one RVT BUFx2 in front of the highest subtree whose leaves are all early and
stay inside the window after about 26 ps more. The parasitics are estimated again between passes. Late leaves are
reported and left as they are, and ``hclk``'s tree is left as built. On R15's tree database, in a scratch session,
this took the leaf means from 427 to 592 ps to 532 to 598 ps with 43 buffers. A version that buffered leaf nets
only needed 1,725 buffers there, and R11's delay chains at early leaf nets had taken 2,746.

Cause
-----

In R15 the worst setup path on the global route's estimate paid 172 ps of clock spread, from a late core 7 entry
register to an early bank 6 store queue, and R14's register arrivals after the tree spread from 427 to 594 ps.
The tree builder balances the sinks below each clock gate, but not the gated subtrees against each other: the
store queues behind two levels of gates arrive first.

Clock tree stage
----------------

From the flow's reports (placement parasitics, SS for setup, FF for hold) and ``make pnr-clock-image`` (register
clock arrivals at SS):

.. list-table::
   :header-rows: 1

   * -
     - R16 (tree as built)
     - R17 (delay buffers at early subtrees)
   * - leaf means before balancing (5%, 50%, 95% weighted)
     - 410.4 to 555.4 ps (437.5, 477.4, 544.1)
     - the same
   * - balancing
     - none
     - window 509.1 to 579.1 ps; 28 buffers in 5 passes; leaf means 509.5 to 581.1 ps (512.4, 532.0, 564.5), one
       leaf later than the window
   * - setup and hold with the tree built, before repair
     - -391.3 ps (-122,679 ps in all); hold -103.3 ps
     - -376.2 ps (-73,404 ps in all; the worst a bank 6 gate's enable); hold -73.9 ps
   * - hold cells added
     - 2,190 HB4xp67
     - 2,202 HB4xp67
   * - setup after the stage
     - -11.49 ps (-241.18 ps in all)
     - -16.24 ps (-225.12 ps in all)
   * - hold after the stage (FF, no input margin)
     - -48.50 ps
     - -29.31 ps
   * - cell and macro area
     - 16,095 um2 (60%)
     - 16,094 um2
   * - register clock arrivals (``make pnr-clock-image``)
     - 410.2 to 559.6 ps (149 ps), mean 480.9 ps
     - 507.4 to 583.6 ps (76 ps), mean 535.3 ps
   * - stage time
     - about 85 minutes, 6 threads, side by side
     - not read

The balancing halved the spread of register arrivals at the tree stage, within the aim of about 80 ps,
and cut the total setup miss with the tree built by 40%. It costs about 55 ps of mean insertion delay, which the
gate enables and the port budgets must carry; the stage's setup repair still closed to -16.24 ps. Hold repair
took as many cells as before (2,202 against 2,190): the input-port registers set the hold load, not the spread.

Global route
------------

Both with the flow's settings (M2 and M3 derated by 0.25, M4 to M7 by 0.15):

.. list-table::
   :header-rows: 1

   * -
     - R16 (scratch session)
     - R17 (flow)
   * - extra iterations to clear overflow
     - 12
     - 11
   * - wire length, usage
     - 1,031,635 um, 41.09%
     - 1,029,133 um, 41.04%
   * - time
     - 10:44
     - 9:11
   * - setup, hold on the estimate
     - -194.1 ps (-77,819 ps in all), hold -31.2 ps
     - -159.6 ps (-61,972 ps in all), hold -40.6 ps
   * - after electrical repair
     - -141.8 ps (-71,712 ps in all), hold -31.1 ps, 16,178 um2
     - 476 buffers in 251 nets, 52 cells resized

R16's worst path on the estimate runs from core 1's read pointer (clock 541.8 ps) to a bank 7 store queue (clock
414.7 ps): 127 ps of skew, and a BUFx2 driving 44.6 fF through 240 ps of wire. In R17 the worst runs from a core 6
entry address register (clock 575.8 ps) to a bank 7 store queue (clock 472.5 ps): on the global route's estimate
the spread opens again to about 103 ps, the north band's registers late and the south band's store queues early,
since the balancing timed the tree on placement parasitics.

Detailed route (R17)
--------------------

The router's initial pass (``ROUTE_END_ITER=0``, 12 threads) took 64:55 (12.4 CPU hours, 27.9 GB at peak) and
left 48,147 violations (R15: 50,536). Of the 40,054 boxes that its report lists: M2 end-of-line keep-out 6,787,
M2 short 4,655, M2 recheck 3,334, M3 spacing 2,518, M2 end-of-line spacing 2,476, M4 spacing 2,427, M3 recheck
2,274, M4 short 1,990. By place, 25,476 (64%) in the north band, 12,343 in the south band and 2,235 in the bank
row. The threshold-swap ECO stage then timed the routed, extracted database at -204.8 ps (3,820 endpoints, -220,820
ps in all) before its swaps. The run was stopped there, before the ECO stage that adds cells routes, so that
stage has not run on a routed database, and no sign-off run was made.

Repeat on a new machine
-----------------------

The machine was replaced after these runs. A clean build at 4347682 (synthesis, floorplan, placement and the tree
stage with ``make pnr-clock-image``, 6 threads) gave the same figures as R17 at the tree stage: the same leaf means
before and after balancing (28 buffers in 5 passes), -376.19 ps (-73,404 ps in all) and -73.85 ps with the tree
built, -16.24 ps (-225.12 ps in all) and -29.31 ps after the stage, and register arrivals of 507.4 to 583.6 ps,
mean 535.3 ps. Its picture is R17's:

.. image:: images/r17_cts_clock.png
   :width: 480
   :alt: Clock tree of R17 at the tree stage: tree wires and register clock arrivals at SS, 507 to 584 ps

No picture of R16's tree was kept.

Result
------

Adopted: the balancing stays in the tree stage. It halves the spread of register arrivals at placement parasitics
(149 to 76 ps) and improves setup with the tree built, on the global route's estimate (-194.1 to -159.6 ps) and in
total. Still open: the spread reopens on the global route's estimate (about 103 ps on the worst path), the routed,
extracted setup is -204.8 ps, and the router's initial pass still leaves 48,147 violations, nearly two thirds in
the north band. What was not run: the router's search-and-repair, the ECO stage with new cells on a routed
database, and any sign-off check.
