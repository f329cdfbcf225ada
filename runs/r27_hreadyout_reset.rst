R27 The AHB reset fix, laid out from a clean build folder
=========================================================

R27 runs ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=8`` at commit e895742 in an empty build folder. It
lays out the RTL of 6c436e8 with the flow of c293bd9, whose only later changes are comments. R26, the run of
that flow on the RTL before 6c436e8, was stopped by the end of a working session in its router and is not resumed.

The RTL change is one gate. ``config_regs`` held a data phase with ``ahb_hreadyout`` low whenever the synchronized
reset was high, and that reset rises as soon as ``hresetn`` falls, while the data-phase registers clear only at the
next ``hclk`` edge. The wait now also needs ``hresetn`` high, so it acts only at reset exit, and the path from
``hresetn`` to ``ahb_hreadyout`` is an ordinary ``hclk`` input-to-output path (1,000 ps input and 1,100 ps output
budget in a 2,500 ps period). The ``reset_fabric`` run now drops ``hresetn`` at four points of the data phase of an
OKAY read, an OKAY write and each cycle of an ``ERROR`` response. It fails with 16 errors on the RTL before
6c436e8, one for each case and point, all at the first ``hclk`` edge in reset, and passes on 6c436e8.

Synthesis and floorplan
-----------------------

From the run's log::

    synth cells 52816
    synth logic_cells 47265
    synth cell_area_um2 7603.1
    standard cells (flops as scan flops)     8425.0 um2
    core at 55% utilization                26979.6 um2
    core 207.792 x 129.870 um, die 211.896 x 134.190 um, aspect 1.60

The die is 28,434 um2 by this sum, against the specification's 28,600 um2 (R25: 28,969 um2 at 54%).

Stages
------

Times are wall-clock on this host, with an ECO probe on R25's database beside placement and the tree stage, and a
CI run beside the tree stage.

.. list-table::
   :header-rows: 1

   * - stage
     - R27
     - R26
   * - synthesis, floorplan, grid, pins, scan swap
     - 2 minutes
     - 2 minutes
   * - global placement, stitching
     - 11 minutes
     - 11 minutes
   * - repair, legal placement, trial global route
     - 25 minutes; setup -26.19 ps, hold +0.68 ps, 15,768 um2 (58%); trial route 1,154,080 um with 4 overflow after
       30 extra iterations
     - 26 minutes; setup -5.09 ps, hold +1.81 ps, 15,691 um2 (58%); no overflow after 30
   * - tree stage
     - 39 minutes; setup -13.99 ps (-720.73 ps in all), hold -30.90 ps, 2,218 hold cells, 16,553 um2 (61%)
     - 33 minutes; setup -5.76 ps (-84.71 ps in all), hold -32.43 ps, 2,083 hold cells, 16,456 um2 (61%)
   * - register clock arrivals (``pnr-clock-image`` recipe)
     - 473.3 to 544.1 ps (70.8 ps), mean 503.8 ps, 11,031 registers
     - 492.7 to 571.3 ps (78.6 ps), mean 525.4 ps
   * - global route
     - 14 minutes; no overflow after 16 extra iterations, 1,117,503 um, 44.17% (M2 58.7%, M3 54.6%, M4 54.1%)
     - 15 minutes; no overflow after 13, 1,109,644 um, 43.84%
   * - global route: setup and hold on the estimate, before its electrical repair
     - -462.99 ps (-138,205 ps in all), -53.92 ps
     - -372.13 ps (-414,014 ps in all), -74.57 ps
   * - electrical repair after global route
     - 554 slew and 22 capacitance misses at the 20% margins; 250 cells resized, 828 buffers
     - 852 slew and 33 capacitance misses; 477 resized, 1,363 buffers

The tree stage's worst setup path is the ``rst_n``
bound into its synchronizer (-2.05 ps on the ``RESETN`` pin, through an input ``BUFx2`` that drives 27.7 fF with
175 ps of slew), the same path as R25's recovery miss at sign-off.

.. image:: images/r27_groute_congestion.png
   :width: 480
   :alt: R27 global-route congestion: the north band over the middle banks is the hottest region, then the south band and the channels of banks 3 to 6

.. image:: images/r27_cts_clock.png
   :width: 480
   :alt: R27 clock tree at the tree stage: tree wires and register clock arrivals at SS, 473 to 544 ps

The hot spot is again the north band over banks 1 to 5, where the core ports meet the read crossbar.

Router
------

The router started at 17:45 with 12 threads and ended with no violation after 16 passes at 20:39, in 2 hours 54
minutes (R25: 21 passes, 3 hours 24 minutes). Its counts after each pass, with the time its snapshot was written:

.. list-table::
   :header-rows: 1

   * - pass
     - R27
     - R26
     - R25
   * - initial
     - 46,919 (18:12)
     - 52,344
     - 48,932
   * - 1
     - 14,793 (18:52)
     - 17,802
     - 15,462
   * - 2
     - 13,309 (19:26)
     - 16,895
     - 14,268
   * - 3
     - 1,945 (19:48)
     - 3,843
     - 2,566
   * - 4
     - 813 (19:57)
     - 2,074
     - 1,120
   * - 5
     - 519 (20:03)
     - 1,075
     - 582
   * - 6
     - 370 (20:07)
     - 754
     - 376
   * - 7
     - 274 (20:11)
     - 535
     - 312
   * - 8
     - 182 (20:15)
     - 324
     - 245
   * - 9 to 16
     - 141, 42, 15, 12, 6, 4, 4, 0 (20:39)
     - stopped
     - 0 after pass 21

The routed wire is 970,411 um. On the routed and extracted database, before the swap ECO, setup is -297.06 ps at SS
(-309,840 ps in all, 3,867 endpoints) and hold -49.96 ps at FF (R25: -288.55 ps, -359,451 ps in all, and
-48.02 ps). The worst setup path runs from the pull issue's ``check_command`` register into core 3's credit count
in the scoreboard, 1,304 ps of data path with 58.6 ps less clock at the capture register than at the launch. The
``rst_n`` bound into its synchronizer is again among the misses.

Swap ECO and final database
---------------------------

The swap ECO changed 2,697 cells to another threshold (R25: 3,061) and left the wires of all 65,541 signal nets as
routed. Setup on the extracted wires went from -297.06 ps to -236.43 ps at SS (-34,569 ps in all), and hold is
-52.38 ps at FF. The final stage's supply-pin check passed, and the final database holds 16,718 um2 of cells (62%).

.. image:: images/r27_final.png
   :width: 480
   :alt: Final layout of run R27 with a legend of units: core ports north, the bank row in the middle, bank controls south of it, header ingress and payload engine along the south edge
