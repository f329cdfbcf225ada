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

Sign-off
--------

The sign-off run started at 21:06 on the same folder and took 41 minutes, beside the project's checks on the final
netlist. Its bench ran the testbench of e895742 (``reset_fabric`` with 10,455 checks), since the checks of
``hresetn`` in a data phase came in later. From its summary::

    FAIL  grid         7 of 8 items passed
            fail pending/*: nothing fails under the pending row kochia_spl:grid: remove the row
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 40 pins over; worst wire20818/A 0.4861 ns (at most 0.32)
    OPEN  slack        34 of 42 items passed
            fail setup/func/SS: -0.23644 ns (at least 0), u_dispatch_scoreboard.g_core[1].busy_row[2]_reg/QN to
                 u_header_ingress.hdr_wr_row[4]_reg/D; 952 of 23563 endpoints miss, by 34.46 ns in all
            fail output_setup/func/SS: -0.041513 ns (at least 0), ... to core_event[1]; 3 of 628 endpoints miss
            fail hold/func/SS: -0.028957 ns (at least 0), core_req_addr[59] to g_core[4].u_core_port...; 25 miss
            fail hold/func/TT: -0.030251 ns (at least 0), core_req_valid[0] to g_core[0].u_core_port...; 44 miss
            fail hold/func/FF: -0.052382 ns (at least 0), u_dispatch_scoreboard.applied_enable[6]_reg/QN to
                 u_header_ingress.header_core[1]_reg/D; 149 of 23561 endpoints miss, by 1.167 ns in all
    OPEN  ir           1 of 2 items passed
            fail drop/VDD: 3.732 % (at most 2.4), 26.1 mV at sram_clock_buffer_5 (155.331, 91.53)
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 350.5 ps (at most 60), u_header_ingress.header_core[2]_reg/CLK; 160 of 11278 pins over
    FAIL  goals        2 of 3 items passed
            fail pending/die_area_um2: nothing fails under the pending row kochia_spl:goals:die_area_um2: remove the row
    SIGNOFF FAIL kochia_spl (not signed off): 23 passed; failed: grid, goals; open: ir, slack, clocks, electrical

Grid and goals pass on their own items: every supply pin is on its net and the die is 28,434 um2. Their pending
rows are removed, and ``runs/signoff.csv`` is renewed from this run. Recovery from ``rst_n`` meets by 32.0 ps,
port skew by 13.5 ps (42.0 ps at SS), and capacitance at every corner. Setup meets at TT and FF.

.. list-table:: Against the two layouts before it
   :header-rows: 1

   * - figure
     - R24
     - R25
     - R27
   * - die
     - 28,434 um2
     - 28,969 um2
     - 28,434 um2
   * - setup at SS
     - -91.73 ps, 398 endpoints, -5.95 ns
     - -219.44 ps, 1,405, -63.1 ns
     - -236.44 ps, 952, -34.46 ns
   * - output setup at SS
     - -16.6 ps
     - -129.3 ps
     - -41.5 ps
   * - recovery from ``rst_n`` at SS
     - met
     - -73.5 ps
     - +32.0 ps
   * - hold at SS, TT and FF
     - -17.2, -29.6, -36.9 ps
     - -46.4, -39.1, -33.6 ps
     - -29.0, -30.3, -52.4 ps
   * - slew pins over at SS, TT and FF
     - 2,188, 46, 34
     - 1,293, 166, 178
     - 40, 27, 33
   * - clock slew at TT
     - 235.3 ps
     - 363.3 ps
     - 350.5 ps
   * - port skew at SS
     - met
     - 68.1 ps
     - 42.0 ps (met)
   * - static IR drop on VDD
     - 2.49%
     - not measured
     - 3.73%

The 20% margins of the electrical repair took the routed slew misses at SS from 1,293 to 40. The worst hold path at
FF and the worst clock slew share the header ingress's ``header_core`` registers, whose clock leaf is the slowest
in the tree; that leaf has not been looked at further. The IR drop's worst point lies among the SRAM clock buffers
north of bank 6, where R24's worst point also lay.

The project's checks on the final netlist all pass: four-state reset, Vt mix (16.3% SLVT), clock gating (98.2%),
SRAM idle (0%), power (idle 13.4%, quarter 36.5% of full load at TT, estimates), scan shift (12 of 12 chains) and
utilization with skew (62.0%, clk skew 374 ps, insertion 405 to 599 ps at SS).

Not run
-------

``make power-table`` on R27, and the ECO with new cells (``ECO_CELLS=0``). After sign-off, ``make views-check``
passed on R27's views, and ``make bist-netlist`` on its final netlist (clean run, fault run, and a fault reported
in all eleven macros, zero-delay).
