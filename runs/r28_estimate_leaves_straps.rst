R28 Wire estimate, long clock wires and the straps beside the bank row
======================================================================

R28 runs ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=8`` at commit bc86063 in an empty build folder. It lays
out the RTL of R27 (6c436e8) with three flow changes, each taken from a cause read on R27's final layout. It is the
third layout of the repaired RTL, after R25 and R27, against the figures that R24 met.

What R27's layout showed
------------------------

Setup. R27's worst path at SS (-236.44 ps) runs from core 1's scoreboard busy row (x = 20, y = 94 um) east to a
buffer at x = 168 um, back west to four gates at x = 24 to 37 um, and south to the header ingress write row (x = 86,
y = 22 um). One of its nets (``net23543``, five sinks) is 209 um routed against about 130 um of half-perimeter, and
its 39.7 fF and 6.4 kOhm give the path about 200 ps of wire delay. Setup fell from -13.99 ps at the tree stage, on
placement estimates, to -462.99 ps on the global route's estimate and -297.06 ps on the routed extraction. A scratch
session compared the placement estimate of every seventh signal net of R27's routed database with its extraction:

.. list-table::
   :header-rows: 1

   * - sampled nets
     - count
     - extracted wire capacitance
     - against the kit's estimate (0.173 fF/um)
     - extracted resistance
   * - all
     - 8,796
     - 0.220 fF/um
     - 1.27 times
     - 43.3 ohm/um
   * - over 20 um of estimate
     - 1,928
     - 0.225 fF/um
     - 1.30 times
     - 36.3 ohm/um
   * - over 40 um of estimate
     - 1,110
     - 0.223 fF/um
     - 1.28 times
     - 32.9 ohm/um

The kit's estimate is 32.3 ohm/um. So the placement and tree-stage repairs sized every net for about three quarters of
its routed wire load. The estimate (``flow/common.tcl``) now uses 0.225 fF/um and 36.3 ohm/um, the figures of the nets
over 20 um, on which wire delay matters. The detours of single nets, like ``net23543``'s, are not in any estimate.

Clock slew and the hold miss at FF. R27's worst clock slew (350.5 ps at TT) and its worst hold miss at FF (-52.4 ps,
into ``header_core[1]``) sit on one leaf of the header ingress's first-beat clock. That gated clock has 55 sinks
spread over the die, from x = 6 to 169 um. The tree builder cut them into four leaves of at most 15 sinks, its own
limit, whatever their span (its log: average sink wire 108 um), and its wire repair stops at 151 um. The leaf of
``header_core`` ran 309 um routed, with 55.8 fF and 7.9 kOhm, to registers from x = 15 to 168 um. The tree stage
(``flow/cts.tcl``) now buffers clock nets longer than 60 um. On R27's placement, in a scratch session, that put 56
buffers in 39 nets and took the ``header_core`` registers from 157 to 43 ps of estimated slew at SS, 15 ps later;
at 40 um it put 144 buffers in 82 nets and made those registers 62 ps later.

IR drop. R27's worst VDD drop (3.73%, 26.1 mV) lies at x = 148 to 158 um on the VDD rail at y = 91.53 um, the first
row north of the bank row, as R24's worst (2.49%) did. The core grid's M5 straps stopped at y = 92.047 um, 0.5 um
above that rail, so the rail had 8 stacks to M5 (at the straps between the banks) where its neighbours have 20 to
24. The grid (``flow/pdn.tcl``) now stops the core straps 1 um from each macro, half the placement halo. On R27's
floorplan, in a scratch session, the straps then end at y = 91.507 um and that rail has 24 stacks. The south side
was already whole: the last row below the bank row has 24 stacks on each rail.

Not addressed: the placement that sends R27's worst path across the die and back, the hold misses on the core port
inputs at SS and TT, and the output setup on core 1's event output.

Stages
------

Synthesis and the floorplan are R27's: 52,816 cells (47,265 logic), 8,425 um2 of cells at scan size, die 211.896 x
134.190 um (28,434 um2). The router takes 14 threads from 24597cf, pulled into the run's checkout before its route
stage began (R27: 12). Setup before routing is on the correlated estimate, so it is not comparable with R27's figure
on the kit's estimate; the global route's estimate uses the same layer figures in both runs.

.. list-table::
   :header-rows: 1

   * - stage
     - R28
     - R27
   * - synthesis, floorplan, grid, pins, scan swap
     - 2 minutes
     - 2 minutes
   * - global placement, stitching
     - 10 minutes
     - 11 minutes
   * - repair, legal placement, trial global route
     - 32 minutes; setup -71.58 ps (-36,077 ps in all), hold -2.72 ps, 16,145 um2 (60%); electrical repair 1,901
       slew and 568 capacitance misses, 5,323 buffers; trial route 1,143,689 um with 105 overflow after 30 extra
       iterations
     - 25 minutes; setup -26.19 ps, hold +0.68 ps, 15,768 um2 (58%); 1,410 and 527 misses, 3,566 buffers;
       1,154,080 um with 4 overflow
   * - tree stage
     - 88 minutes; setup -152.47 ps (-10,131 ps in all), hold -30.45 ps, 2,310 hold cells, 16,978 um2 (63%);
       56 buffers on clock nets over 60 um (5 in 3 nets by the tree builder's own repair, 51 in 42 nets after it)
     - 39 minutes; setup -13.99 ps (-720.73 ps in all), hold -30.90 ps, 2,218 hold cells, 16,553 um2 (61%)
   * - mean register clock arrival at SS, before the SRAM taps
     - 566.7 ps
     - 498.7 ps
   * - global route
     - 18 minutes; no overflow after 26 extra iterations, 1,123,946 um, 44.33% (M2 58.1%, M3 54.0%, M4 54.0%)
     - 14 minutes; no overflow after 16, 1,117,503 um, 44.17%
   * - global route: setup and hold on the estimate, before its electrical repair
     - -611.23 ps (-92,925 ps in all), -41.13 ps
     - -462.99 ps (-138,205 ps in all), -53.92 ps
   * - electrical repair after global route
     - 188 slew and 5 capacitance misses at the 20% margins; 41 cells resized, 297 buffers
     - 554 and 22; 250 resized, 828 buffers

.. image:: images/r28_groute_congestion.png
   :width: 480
   :alt: R28 global-route congestion after the tree stage: the north band over the middle banks is the hottest region, then the south band and the channels between the middle banks

The tree stage's two setup repairs each stopped short (RSZ-0062) at about -155 ps, on the enable of the pull issue's
count gate and its clones, whose clock pins sit a subtree ahead of the registers. The worst path on the global
route's estimate is R27's: the pull issue's ``check_command`` register into core 0's credit count in the scoreboard.
Four of its stages, each driving a net of 38 to 48 fF, take 178 to 221 ps each, and its
launch clock arrives 96 ps after its capture clock (R27: 51 ps). The total of misses on that estimate fell by a
third.

Trial: a shorter wire limit for signal nets
-------------------------------------------

Since single long nets carry 180 to 220 ps each on the global route's estimate, a scratch session (one thread,
beside the router) read R28's tree-stage database and ran ``repair_design -max_wire_length 80``. The resizer warned
that a limit below 126 um, its own optimum for the kit's buffers, adds wire delay (RSZ-0065). It put 1,119 buffers
in 954 nets (1.4% of cell area, 64% utilization), and setup on the correlated placement estimate went from -152.47
to -207.38 ps (the misses' total from -8.4 to -23.3 ns, as that session counts it). Its global route was still
disabling clock-net rules for congestion when it was stopped, about 110 minutes in, so no routed estimate came of it.
The idea is not taken up.

Router
------

The router started at 01:26 with 14 threads. Its counts after each pass, with the time its snapshot was written, and
R27's at 12 threads:

.. list-table::
   :header-rows: 1

   * - pass
     - R28
     - R27
   * - initial
     - 50,538 (01:52)
     - 46,919
   * - 1
     - 17,616 (02:30)
     - 14,793
   * - 2
     - 16,340 (03:01)
     - 13,309
   * - 3
     - 4,183 (03:26)
     - 1,945
   * - 4
     - 2,408 (03:35)
     - 813
   * - 5
     - 1,698 (03:42)
     - 519
   * - 6
     - 1,349 (03:48)
     - 370
   * - 7
     - 1,181 (03:54)
     - 274
   * - 8
     - 917 (04:02)
     - 182
   * - 9 and 10
     - 834 (04:10), 532
     - 141, 42

From the third pass on, R28 carries two to thirteen times R27's count, the gap widening. The run was stopped in its
eleventh pass by the end of the working session. The snapshots of passes 0 to 10 and the databases up to the global
route stayed in the run's build folder.

Router, resumed from the tenth pass
-----------------------------------

The route stage was started again on the same build folder, from a new checkout whose content stamps matched every
input of the earlier stages, with ``ROUTE_RESUME`` naming a copy of the pass-10 snapshot (532 violations). The
first attempt, at cc63600 (04:59), ran the router's pin access again (no pin without an access point by its count).
Its first pass, which keeps the wires of routed nets, took 22 minutes and ended at 2,212 violations with
971,201 um of wire; the second changed nothing (2,212, 25 minutes). Three minutes into the third pass, the first to
rip up nets with violations, the router stopped with DRT-1231 (``u_event_ring.g_head[2].head_word[26]_reg/SE``
has no access point).

The second attempt, at 7e878e7 (06:30), passes ``-no_pin_access``, so that the router takes the access points
stored in the snapshot, to which its wires were routed. It repeated the first attempt count for count (910, 1,375,
1,940 and 2,212 within the first pass, 2,212 after the second) and stopped with the same DRT-1231 as soon as the
third pass began. A scratch session read the snapshot: that pin has its stored access point on M1, inside its pin,
and its net (``net29170``, a scan-enable net of 71 pins) is routed.

The third attempt, at 690ef24 (07:25), starts from a copy of the snapshot that ``flow/route_resume.py`` wrote
without the wires of ``net29170``. Its first pass routed that net again and ended at 2,226 violations, its second
at 2,212. Its third pass ran to 70% with 2,212 and then stopped with DRT-1231 on another pin of the event ring's
head registers, ``u_event_ring.g_head[3].head_word[52]_reg/D`` (net ``_16410_``, two pins, routed, stored access
point on M2). Both pins belong to SDFHx1 LVT flops near x = 20 um, at y = 103.7 and 122.3 um.

.. list-table:: Resumed router attempts from the pass-10 snapshot
   :header-rows: 1

   * - attempt
     - start
     - pin access
     - wires removed
     - passes 0, 1 and 2
   * - 1 (cc63600)
     - 04:59
     - run again
     - none
     - 2,212 (22 min), 2,212 (25 min), DRT-1231 on ``g_head[2].head_word[26]_reg/SE`` at 20%
   * - 2 (7e878e7)
     - 06:30
     - stored
     - none
     - 2,212, 2,212, the same DRT-1231 at once
   * - 3 (690ef24)
     - 07:25
     - stored
     - ``net29170``
     - 2,226, 2,212, DRT-1231 on ``g_head[3].head_word[52]_reg/D`` at 70%
   * - 4 (690ef24)
     - 08:18
     - stored
     - ``net29170`` and ``_16410_``
     - 2,226, 2,212, DRT-1231 on ``g_core[0].u_core_port.control_stage[54]_reg/SE`` at 70%

Each attempt spends about 47 minutes in its first two passes, which keep the routed wires and changed no count
after the first, before the third pass rips up nets with violations. After the first pass the wire is
971,201 um, as after the stopped run's tenth pass, and the router's table of violations is that pass's table
except for metal spacing: 532 on M1 (none before) and 1,167 on M2 (16 before). So 1,680 of the 2,212 come from
reading the snapshot back, not from its wires; the cause of these and of the pins without access point was
not found.

The fourth attempt stopped like the third, on a third pin, this time in core 0's port
(``g_core[0].u_core_port.control_stage[54]_reg/SE``), at 09:15. Each attempt costs about 55 minutes before its
third pass can fail, and each removed net moved the stop to another pin, so removing nets does not finish R28;
the other way was its route stage again from its global route, about four hours at its first run's pace. A
fifth attempt, with the three nets removed, was stopped in its first minute to free the host for the scratch
session below.

What the read-back router counts
--------------------------------

A scratch session (09:17 to 09:40, 14 threads) ran the router's first pass alone on the pass-10 snapshot with the
stored access points and wrote its markers. Of its 2,212 markers, every metal-spacing marker on M1 (532) and 1,156
of the 1,167 on M2 involve one of the 488 nets that carry the tree's non-default rule (double spacing), 1,026 of
them a ``clknet_0_*`` net, and 1,231 of the spacing markers on M1 and M2 lie against a supply rail. The other 524
markers match the stopped run's pass-10 table type for type within a few. The likely reading, not checked in the
router's source: the router routes the pin ends of such a net with the default rule, and when the wires are read
back the whole wire is checked against the rule's spacing. The first pin that stopped the resumed routers,
``u_event_ring.g_head[2].head_word[26]_reg/SE``, abuts the tree's BUFx12 root buffer of
``u_event_ring.g_head[1]``'s gate, whose net carries that rule. The other two pins were not looked at.

``flow/route_resume.py --drop-ndr`` (66bd15d) takes the rule off every net of a copy of the snapshot; the wires
keep their routed shapes, which hold at least the default spacing.

Router, resumed without the non-default rules
---------------------------------------------

The sixth attempt started from that copy at 09:43 (stored access points, no wires removed). Its first pass ended
at 515 violations at 09:51, against the stopped run's 532 after its tenth pass, and its passes then took about two
minutes each, against about 24 minutes for a pass that kept the wires with the rules on. No pin lacked an access
point. Its counts after each pass, with the time its snapshot was written:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
   * - 0 to 2
     - 515, 515, 515 (09:51, 09:57, 09:58)
   * - 3 to 5
     - 476, 424, 391 (10:00, 10:03, 10:05)
   * - 6 to 8
     - 350, 339, 309 (10:06, 10:08, 10:11)
   * - 9 to 13
     - 271, 191, 184, 169, 104 (10:15, 10:23 for pass 11, 10:29, 10:35)

From the ninth pass on, passes took four to six minutes. The run was in its fifteenth pass when the working session
ended; a copy of the pass-13 snapshot was kept outside the build folder for the next start. The clock nets that
this router rips up and routes again are routed without the tree's double spacing; sign-off does not check that
rule.

Open
----

Whether the three changes pay is not known until R28 is routed and signed off: the routed setup against R27's
-297.06 ps, the clock slew at TT against 350.5 ps, the IR drop on VDD against 3.73%, and the hold at FF against
-52.4 ps. Against them so far: 2% more cell area at the tree stage, a later tree (mean register arrival 566.7 ps
against 498.7 ps; the 56 buffers on long clock nets are the likely cause, not yet traced), 96 ps of clock skew
against the worst path on the global route's estimate, and a router that converges more slowly.
