Kochia-SPL integration notes
============================

Kochia-SPL is one hard block, ``kochia_spl``, placed once in each cluster of eight RV32 cores. The flow sizes it at
211.896 x 134.190 um in ASAP7 (R27), within the specification's outline. The block runs on two asynchronous
clocks (``clk`` at 900 MHz and ``hclk`` at 400 MHz), has one supply pair on M9 and keeps its signals on M1 to M7. It
is not signed off yet. The open items at the end are from R27, and the power table from R24, the last layout on
which ``make power-table`` ran; figures elsewhere name their run.

Hand-off views
--------------

``make views`` writes the views into ``build/views`` from the final database, and ``make views-check`` loads them as
the cluster will (see the load test below).

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``kochia_spl.gds``
     - layout with the kit's standard cells merged. The SRAM cells are empty, because the fakeram and fakeregfile
       abstracts have no layout.
   * - ``kochia_spl.v``
     - final netlist, without tap and filler cells and without supply pins
   * - ``kochia_spl.lef``
     - abstract: size, signal pins, supply pins on M9, blockage of M1 to M8 over the whole block
   * - ``kochia_spl_slow.lib``, ``kochia_spl_typical.lib``, ``kochia_spl_fast.lib``
     - port timing at SS (0.63 V, 100 C), TT and FF, in functional mode, each written in a session of its own
   * - ``kochia_spl.spef``
     - parasitics of the final layout (ASAP7 has one extraction rule set, so one file serves every corner)
   * - ``kochia_spl_func_slow.sdc`` and so on, for ``func`` and ``shift`` at ``slow``, ``typical`` and ``fast``
     - constraints of each mode, written by the timer from the project's SDC with every name resolved, in a session
       of one corner as in sign-off

The SDC files time the block's own netlist with its SPEF. Their port delays name a register clock pin inside the
block as reference (see port budgets below), so they cannot be applied to the Liberty abstract. That register is the
one nearest the mean clock arrival at the session's corner, which is why there is one file for each corner. Read at SS
with the final netlist and SPEF, the ``func`` file, and the ``shift`` file with the Liberty copies described next,
give sign-off's R10 figures (run R12).

Scan shift timed with these files and the kit's SEQ Liberty as shipped leaves the flops behind clock gates (98% of
them) without a clock. The clock arcs of the kit's clock-gate cells (ICG) carry the condition
``(ENA) + (!ENA * SE)``, and with ``test_mode`` at 1 OpenSTA traces no clock through them. The sign-off command times
shift with copies of that Liberty without the condition, and the ``shift`` files are written from such copies. The
cluster needs such copies too to time the block's shift paths.

Pins
----

The pins are placed by ``flow/pins.py``. Each edge but the west alternates two layers, and every pin reaches 0.2 um
into the block. The load test read the counts and layers below from the LEF of R10's database, and the pitches are
those that the pin script printed for R10.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order
     - pins
     - layers
     - pitch (um)
   * - north
     - eight core groups, core 0 at the west. Each group holds ``core_req_valid``, ``core_req_write``,
       ``core_req_addr`` (12), ``core_req_wdata`` (64), ``core_req_ready``, ``core_rsp_valid``, ``core_rsp_data`` (64),
       ``core_event`` for its core.
     - 1,160 (145 a core)
     - M5, M7 (580 each)
     - 0.193
   * - south, west half
     - header stream from the west: ``hdr_tvalid``, ``hdr_tready``, ``hdr_tuser``, ``hdr_tkeep``, ``hdr_tlast``,
       ``hdr_tdata``
     - 339
     - M5, M7
     - 0.330
   * - south, east half
     - AXI4 read: the ``axi_ar*`` ports, then ``axi_rdata``, ``axi_rid``, ``axi_rlast``, ``axi_rresp``,
       ``axi_rvalid``, and ``axi_rready`` at the east end
     - 328
     - M5, M7
     - 0.312
   * - east
     - from the north: ``hclk``, ``hresetn``, AHB-Lite, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``. The
       pins lie between y = 32.4 and 142.0 um, clear of the tracker macro in the south-east corner.
     - 114
     - M4, M6 (57 each)
     - 0.636
   * - west
     - ``clk`` and ``rst_n``, at y = 59.9 and 60.4 um
     - 2
     - M4
     - 0.505

The south edge holds 667 pins (334 on M5, 333 on M7). No signal pin is on M8 or M9.
The clock tree of ``clk`` starts at its west pin, so the cluster's ``clk`` should arrive from the west.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - mode ``func``
     - mode ``shift``
     - notes
   * - ``clk``
     - 1.111 ns
     - 10 ns
     - core ports, header stream, AXI4 read, scan chains 0 to 10
   * - ``hclk``
     - 2.5 ns
     - 10 ns
     - AHB-Lite, scan chain 11. Asynchronous to ``clk``.
   * - ``rst_n``
     - active low, synchronized
     - active low, straight to the flops
     - resets the ``clk`` domain
   * - ``hresetn``
     - active low, synchronized
     - active low, straight to the flops
     - resets the ``hclk`` domain, deasserted synchronously to ``hclk`` as AHB requires

Each reset is asserted asynchronously and released through a two-stage ``reset_sync`` in its own domain, so the
block leaves reset two edges of its clock after the port rises. Every other flop takes the synchronized reset
synchronously, so the clock must run while the reset is released. The synchronized reset holds every clock gate
open, so flops behind a closed gate are reset too. No port accepts a transfer while the logic behind it is in reset.
In ``shift`` mode ``test_mode`` takes each reset straight from its port.

Either reset may be used alone. The Kochia-SPL specification gives the whole behaviour (section Resets). In short:

- ``rst_n`` alone clears every slot, ring, credit, queue and counter of the core domain. The cores, the header
  source and the AXI4 subordinate must be reset with it, as AXI requires of ARESETn, since no half header,
  outstanding burst or outstanding load survives it. The AHB-Lite registers are kept and sent again to the core
  domain without software action. ``core_req_ready``, ``hdr_tready``, ``axi_rready``, ``axi_arvalid`` and
  ``core_rsp_valid`` are low from the first ``clk`` edge after ``rst_n`` falls until two ``clk`` edges after it rises.
  A BIST request pending at the reset is reported as aborted.
- ``hresetn`` alone clears the configuration registers, configuration-valid included. The core domain runs on its
  last snapshot until the next one arrives, then finishes the header in progress, completes accepted pulls at their
  latched addresses, refuses new pulls and dispatches nothing more. Loads, stores, pops and releases go on. An AHB
  transfer in flight is abandoned, and an address phase in the first cycle after ``hresetn`` rises is taken and held
  with ``ahb_hreadyout`` low until the synchronized reset ends. The status registers read zero until the next status
  snapshot, within about 30 ``clk`` cycles.

Neither reset starts BIST, and macro contents are never cleared by a reset.

Port budgets and the timing views
---------------------------------

The SDC holds the ports to these budgets, which are the specification's. The external delays count from the mean
clock arrival at the block's registers, so the SDC gives each one a register clock pin near that mean as its
reference.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max
     - output delay, max
   * - ``core_*``
     - ``clk``
     - 722 ps (65%)
     - 722 ps
   * - ``hdr_*``
     - ``clk``
     - 444 ps
     - 444 ps
   * - ``axi_*``
     - ``clk``
     - 555 ps
     - 555 ps
   * - ``ahb_*``
     - ``hclk``
     - 1,100 ps
     - 1,100 ps
   * - ``rst_n``, ``scan_in[10:0]``, ``scan_out[10:0]``, ``scan_en``, ``test_mode``
     - ``clk``
     - 40% of the period
     - 40% of the period
   * - ``hresetn``, ``scan_in[11]``, ``scan_out[11]``
     - ``hclk``
     - 40% of the period
     - 40% of the period

Every minimum delay is 0. In ``shift`` mode every port is held to 40% of its 10 ns clock. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs see 10 fF. ``rst_n`` has no hold check and is bounded at one ``clk`` period to
every pin it reaches. ``hresetn`` has no hold check and a bound of one ``hclk`` period only to the set and reset
pins of its synchronizer. Its other paths are timed as ordinary ``hclk`` inputs with the budget above, for setup and
for hold: to the AHB address-phase registers, which it resets synchronously, to ``ahb_hreadyout``, which it takes
high, and in ``shift`` mode through the test bypass to every ``hclk`` flop.

The Liberty views are not written from the budgets. They hold the block's own port timing, measured by
``write_timing_model`` on the final layout with its SPEF:

- a setup and a hold check on each input against ``clk`` or ``hclk``
- a clock-to-output arc on each output, as a table over load
- the block's clock insertion on ``clk`` and ``hclk`` (``min_clock_tree_path`` and ``max_clock_tree_path``)

The views are written without the SDC's input drivers, because ``write_timing_model`` would count the driving cell
into every arc, the clock port's included (about 25 ps on ASAP7). The cluster times its own drivers and wires. The
arcs contain no clock uncertainty or derate, which the cluster adds in its own SDC.

Some ports have no arc, because of the functional mode in which the views are written. ``scan_en`` and ``test_mode``
are held at 0 by case analysis, ``ahb_htrans[0]`` is not read (the register slave takes NONSEQ and SEQ alike), and 16
read-address outputs are constant (``axi_araddr[4:0]``, ``axi_arburst``, ``axi_arsize`` and ``axi_arlen[7:2]``,
since bursts are INCR, 32-byte beats, at most four beats long and aligned). Scan shift is not modelled in the
Liberty views. It is timed on the netlist with the ``shift`` SDC files.

The load test times every interface of the views with the clocks propagated and the block's clock ports fed
straight from the top's, with no external delay and 10 fF on each output. Each figure counts from the clock edge at
the top's clock port (views of R10's database, load test of run R12).

.. list-table:: Port timing of the views at SS / TT / FF, in ps (R10 database)
   :header-rows: 1

   * - ports
     - clock
     - longest clock to output
     - latest input arrival (setup)
     - earliest input change (hold)
   * - ``core_*``
     - ``clk``
     - 726.8 / 551.0 / 451.9
     - 1,101.0 / 1,090.0 / 1,082.3
     - 353.9 / 275.6 / 230.3
   * - ``hdr_*``
     - ``clk``
     - 767.6 / 566.8 / 454.1
     - 969.9 / 1,003.8 / 1,021.5
     - 324.9 / 252.9 / 214.5
   * - ``axi_*``
     - ``clk``
     - 667.0 / 485.6 / 382.4
     - 1,061.5 / 1,087.8 / 1,089.9
     - 299.1 / 230.7 / 190.9
   * - ``ahb_*``
     - ``hclk``
     - 876.9 / 616.2 / 466.0
     - 2,409.7 / 2,448.1 / 2,467.7
     - 94.2 / 78.6 / 70.6

Every arc contains the block's clock insertion, which the views give as 331 to 492 ps on ``clk`` at SS (252 to 377
at TT, 205 to 315 at FF) and 148 to 179 ps on ``hclk`` at SS. The cluster's clock tree should therefore treat the
block's clock pins as sinks with that insertion, as for any hard macro, and time the ports with propagated clocks.

At SS and FF, any part of these figures that rests on an SRAM's timing comes from the typical-only SRAM view with a
10% derate, and is an estimate (see the SRAM models below).

Supply and IR drop
------------------

``VDD`` and ``VSS`` are the block's only supplies. Their pins are the M9 straps of the block's grid: 38 VDD and 39 VSS straps
in R11 (42 each in R10), 1.6 um wide and 5.4 um apart for one net, VDD and VSS alternating, running north to south from
y = 2.151 to 132.039 um. Below them M8 and M9 form a dense mesh, M7 has sparse straps, M5 and M6 the lower straps and M1 and M2
the rails (``flow/pdn.tcl``). The SRAM supply pins on M4 join M5 straps over each macro.

The IR figures assume bumps on a 50 um checkerboard anchored at (25, 25) um from the block's lower-left corner, VDD
first, each with a 25 um pad, and each rail fed at the M9 straps under its own pads (``flow/bumps.py``). On the die
of R11 that gives 12 bumps, and each rail is fed at 27 points:

.. list-table::
   :header-rows: 1

   * - y (um)
     - x = 25
     - 75
     - 125
     - 175
   * - 125
     - VDD
     - VSS
     - VDD
     - VSS
   * - 75
     - VSS
     - VDD
     - VSS
     - VDD
   * - 25
     - VDD
     - VSS
     - VDD
     - VSS

The IR figures below rest on this pattern. R10's larger die had a fifth column at x = 225 um (15 bumps).

If the cluster feeds the block in another pattern, the drop must be computed again.

The specification limits static drop to 3% per rail at 1.25 times the full-load power, which is 2.4% at the
workload's power because static drop is linear in current. On R24's final layout the block's own grid, from the M9
straps under the bumps to the cells, drops 2.47% on VDD and 1.64% on VSS at the workload's power at SS (28.6 mW
with the SRAMs; estimates, since the SRAM power follows the model below), and 3.09% and 2.05% at 1.25 times full
load (``make power-table``; sign-off's ``ir`` reads 2.49% on VDD). The block's VDD grid thus uses more than the whole
3% by itself and leaves nothing to the package and the grids above the bumps; VSS uses 68% of it. This is open: the
worst drop lies in the cell row just north of the bank row (R24 record).

Power and drop by load on R24's final layout (``make power-table``, activity of the bench's ``idle``, ``quarter``
and ``workload`` runs on the final netlist with the final SPEF; SRAM figures and the drop are estimates):

.. list-table::
   :header-rows: 1

   * - load
     - standard cells at TT
     - standard cells at SS
     - SRAMs (est.)
     - VDD drop at SS
     - VSS drop at SS
   * - idle
     - 1.951 mW (12.9% of full)
     - 2.859 mW (21.1%)
     - 0.000 mW
     - 1.40%
     - 0.95%
   * - quarter
     - 5.359 mW (35.5%)
     - 5.624 mW (41.6%)
     - 3.500 mW
     - 1.66%
     - 1.14%
   * - full
     - 15.086 mW
     - 13.533 mW
     - 15.046 mW
     - 2.47%
     - 1.64%
   * - 1.25 times full
     - 
     - 
     - 
     - 3.09%
     - 2.05%

The specification's power ratios are held at TT (limits 15% and 40%); the SS ratios are reported only.

Test
----

Scan is full and muxed-D, with 12 chains stitched in the flow and no compression.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops (R10)
   * - 0 to 10, on ``scan_in[10:0]`` and ``scan_out[10:0]``
     - ``clk``
     - 954 or 955 each, 10,500 in all
   * - 11, on ``scan_in[11]`` and ``scan_out[11]``
     - ``hclk``
     - 245

For shift, hold ``test_mode`` and ``scan_en`` at 1 and run both clocks at 10 ns (100 MHz). ``test_mode`` opens every
clock gate and takes each reset from its port, and the reset synchronizer stages are not on the chains. Every scan
flop has only an inverted output, so a chain inverts once for each of its flops. No chain mixes the two clocks. In
functional mode both pins must be held at 0. The shift simulation (``make scan-shift``) showed all 12 chains
shifting on R10's final netlist. No ATPG patterns are part of the hand-off.

Memory BIST covers all eleven macros and is run from AHB-Lite in functional mode (Kochia-SPL interface, section
AHB-Lite configuration port):

1. Hold every core away from the scratchpad, in reset or parked outside the block, until the run is done.
2. Write 1 to bit 0 of ``BIST_CONTROL`` (0x018). The core ports stall at once and the header stream at the next
   header boundary. The run starts when the block is quiet.
3. Poll ``BIST_STATUS`` (0x01C) until bit 0 reads 0, then read the result. Bit 1 is done and bit 2 pass. Bits 16
   to 26 flag a failing macro (banks 0 to 7, ring of cores 0 to 3, ring of cores 4 to 7, pull tracker), and bit 3
   shows a run aborted by ``rst_n``. Until the new run has cleared them, bits 1 to 3 still show the previous run, so
   done alone does not mark the end of this one.

The run is March C- on all macros in parallel, about 2,600 ``clk`` cycles (2.9 us). Afterwards every slot is free,
every ring empty and the scratchpad holds zeros, so the cores start again from an empty state.

SRAM models
-----------

The eleven macros are the kit's ``fakeram_256x64`` (eight banks), ``fakeregfile_128x64`` (two event rings) and
``fakeregfile_64x64`` (pull tracker). These are abstract views with no layout and a typical-only Liberty view.

- The GDS has empty SRAM cells, so DRC and LVS of the block, and of the cluster, leave the SRAMs out.
- The SS and FF timing uses the typical view with a 10% derate on the SRAM cells. Every path through an SRAM is
  therefore an estimate, and so is every figure of these Liberty views that rests on one.
- SRAM power follows the specification's model, 2.0 mW at an access every cycle scaled by enable activity, instead of
  the fakeram Liberty's energy. The power and IR figures are estimates.

Open items
----------

The block is not signed off. These items are open after R27, the last sign-off run, on the current RTL. The
figures will change with the next full run.

.. list-table::
   :header-rows: 1

   * - item
     - R27 figure
     - effect at the cluster
   * - setup
     - -236.44 ps at SS on 952 of 23,563 endpoints (-34.46 ns in all), between the dispatch scoreboard, the pull
       issue and the header ingress; met at TT and FF; output setup -41.5 ps at SS on 3 event outputs
     - internal paths and the event outputs' arcs; the block does not run at 900 MHz at SS
   * - hold
     - -52.4 ps at FF on 149 endpoints, inside the header ingress; -29.0 ps at SS and -30.3 ps at TT on the core
       port inputs
     - the core ports' input arcs in the views carry the SS and TT misses
   * - slew
     - 40 pins over 0.32 ns at SS (up to 0.486 ns), 27 at TT, 33 at FF; capacitance within its limits
     - internal nets, whose delays are in the views' arcs
   * - power grid
     - VDD drops 3.73% against 2.4% at full load (estimate), worst north of bank 6; VSS 1.60%
     - the block's VDD grid leaves no share of the 3% to the package and the grids above it
   * - clocks
     - clk skew 374 ps at SS over all sinks, insertion 405 to 599 ps; clock slew 350.5 ps at TT; port skew 42.0 ps
       meets its 55.6 ps
     - the spread between port registers is in the views' arcs
   * - testbench
     - mutant 95 survives (one ``hclk`` edge of delay, as a legal three-edge crossing). The ring fault of the BIST
       fault run finds its memory by the instance name ``g_memory[0]``.
     - none
