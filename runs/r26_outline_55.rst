R26 The core at 55%, the supplies after the last clock buffer, and routed-slew margins
=====================================================================================

R26 runs ``make build/pnr/4_route.odb`` at commit c293bd9 in an empty build folder, with the RTL and constraints of
ae06440. It takes up three of R25's sign-off failures:

- goals. R25's die was 28,969 um2 against the specification's 28,600, since the core was still sized at 54% after
  the second control-word register. ``CORE_UTILIZATION`` is now 0.55.
- grid and ir. A ``repair_clock_nets`` buffer had no supplies, because the tree stage joined the supplies before
  that repair and then kept every clock cell, and later connections skip kept cells. The tree stage now joins the
  supplies after it, and the final stage stops on any supply pin off its net.
- electrical and the ``rst_n`` recovery miss. The electrical repair after global route now keeps 20% slew and
  capacitance margins, against R25's 1,293 routed slew misses at SS, 1,005 of them within 20% of the limit.

Floorplan
---------

The floorplan script's sum, from its log::

    standard cells (flops as scan flops)     8413.6 um2
    macros                                   6413.8 um2
    core at 55% utilization                26958.8 um2
    core 207.738 x 129.870 um, die 211.842 x 134.190 um, aspect 1.60

The die is 28,427 um2 by this sum, against R25's 28,969 um2. Sign-off has not yet measured it.

Stages
------

Times are wall-clock on this host, with ECO trials on R25's database and a CI run beside the later stages.

.. list-table::
   :header-rows: 1

   * - stage
     - R26
     - R25
   * - synthesis, floorplan, grid, pins, scan swap
     - 2 minutes
     - 4 minutes
   * - global placement, stitching
     - 11 minutes
     - 10 minutes
   * - repair, legal placement, trial global route
     - 26 minutes; setup -5.09 ps, hold +1.81 ps, 15,691 um2 (58%); trial route without overflow after 30 extra
       iterations
     - 32 minutes; setup -2.83 ps, hold +1.73 ps, 15,668 um2 (57%); 4 overflow after 30
   * - tree stage
     - 33 minutes; setup -5.76 ps (-84.71 ps in all), hold -32.43 ps, 2,083 hold cells, 16,456 um2 (61%)
     - 36 minutes; setup -12.89 ps (-282.36 ps in all), hold -35.17 ps, 2,270 hold cells, 16,449 um2 (60%)
   * - register clock arrivals (``pnr-clock-image`` recipe)
     - 492.7 to 571.3 ps (78.6 ps), mean 525.4 ps, 11,031 registers
     - 465.3 to 555.2 ps (89.9 ps), mean 519.4 ps
   * - global route
     - 15 minutes; no overflow after 13 extra iterations, 1,109,644 um, 43.84% (M2 55.5%, M3 52.7%, M4 52.7%)
     - 14 minutes; no overflow after 14, 1,081,995 um, 41.84% (M2 55.1%, M3 50.1%, M4 51.3%)
   * - global route: setup and hold on the estimate, before its electrical repair
     - -372.13 ps (-414,014 ps in all), -74.57 ps
     - -507.08 ps (-134,829 ps in all), -44.43 ps
   * - electrical repair after global route
     - 852 slew and 33 capacitance misses at the 20% margins; 477 cells resized, 1,363 buffers
     - 447 slew and 6 capacitance misses; 796 buffers

The tree stage's worst setup path runs from the read return's completion register into the ring macros, and its
hold misses are again on the core port inputs. The route's estimate is worst on the pull issue counters
(``core_count``), whose launch clock arrives 144 ps after the capture clock, with a ``NAND2x1`` that takes 370 ps
behind a slow input; the repair after it is not timed in the stage.

.. image:: images/r26_groute_congestion.png
   :width: 480
   :alt: R26 global-route congestion: the north band over the middle banks is the hottest region, then the south band

.. image:: images/r26_cts_clock.png
   :width: 480
   :alt: R26 clock tree at the tree stage: tree wires and register clock arrivals at SS, 493 to 571 ps

The hot spot is the north band over banks 1 to 5, where the core ports meet the read crossbar, as in R25. The route
is 2.6% longer than R25's on a core 2% smaller; the margins' buffers come after it.

Router
------

The router started at 12:42 with 12 threads, beside two ECO probes and a CI run in its first passes. Its counts
after each pass, against R25's:

.. list-table::
   :header-rows: 1

   * - pass
     - R26
     - R25
   * - initial (24 minutes)
     - 52,344
     - 48,932
   * - 1
     - 17,802
     - 15,462
   * - 2
     - 16,895
     - 14,268
   * - 3
     - 3,843
     - 2,566
   * - 4
     - 2,074
     - 1,120
   * - 5
     - 1,075
     - 582
   * - 6 (14:50)
     - 754
     - 376
   * - 7
     - 535
     - 312
   * - 8 (15:03)
     - 324
     - 245

From pass 4 on R26 leaves more than R25 at the same pass (about twice as many at passes 4 to 6, a third more at
pass 8), but falls by a third or more each pass, and passes now take about 7 minutes. The router was still running when the working session ended, which stopped it;
the snapshots of each pass (``route_passes/drt_iterN.odb``) stay in the build cache, but the flow does not resume
from them, so the route stage starts again from ``4_1_groute.odb``.

Not run
-------

The router's end, the swap ECO, the final database, GDS, views and sign-off. No sign-off figure comes from R26. R26
is not resumed: R27 lays out the same flow with the AHB reset fix of 6c436e8 from a clean build folder.
