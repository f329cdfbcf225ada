R21 The router to its end on the kept tree, and the ECO stages on the routed database
=====================================================================================

R21 routes R20's tree-stage database (the tree stage of commit 99c1dbc on R19's placement, in the working build
folder beside the locked limits) with the route stage of that commit, unchanged since, and the router's
search-and-repair to its end (``ROUTE_END_ITER`` empty, 12 router threads). The stages after it, the threshold
swaps, the ECO with new cells, the final stage and the GDS, are those of commit d675e0a: ``flow/eco_cells.sh``
(commit cbc2d1d) and the setup repair in ``flow/eco_cells.tcl`` (commit 4819e0c) are new. Since ``flow/pnr.mk`` and
``flow/layout_image.py`` changed after the placement, the chain after the router was started with their content
stamps held old (``make -o``), so that the placement and the tree were not redone. R21 is therefore not a clean
build; the next clean ``make signoff`` repeats it from synthesis.

The route stage
---------------

The route stage repeats R20's global route exactly: 10 extra iterations, 1,022,720 um, 40.52% usage, no
overflow, setup -155.35 ps (TNS -39,921.64 ps) and hold -49.72 ps on its estimate. Its electrical repair resized
28 cells and put 397 buffers on 204 nets (202 slew and 15 capacitance violations). The router's passes, from its
log:

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - time
     - CPU time
   * - initial
     - 45,174
     - 47:45
     - 8:53:42
   * - 1
     - 14,369
     - 66:39
     - 12:20:48
   * - 2
     - 13,189
     - 60:48
     - 11:29:26
   * - 3
     - 2,541
     - 41:40
     - 7:53:13
   * - 4
     - 874
     - 13:30
     - 2:04:41
   * - 5
     - 469
     - 9:39
     - 0:49:10
   * - 6
     - 307
     - 7:23
     - 0:33:59
   * - 7
     - 220
     - 5:49
     - 0:23:50
   * - 8
     - 197
     - 7:18
     - 0:22:17
   * - 9
     - 136
     - 8:43
     - 0:24:57
   * - 10
     - 64
     - 11:02
     - 0:27:13
   * - 11
     - 26
     - 6:20
     - 0:15:15
   * - 12
     - 22
     - 4:57
     - 0:10:19
   * - 13
     - 18
     - 5:22
     - 0:09:38
   * - 14
     - 18
     - 4:54
     - 0:09:30
   * - 15
     - 17
     - 5:08
     - 0:10:08
   * - 16
     - 17
     - 5:17
     - 0:10:38

Peak memory was 30.6 GB. The trials below, two CI runs and the first stages of R22 ran beside the router, so its
times are longer than they would be alone (R19's second and third passes took 53 and 32 minutes against 61 and
42 here). The initial pass and the first twelve passes took 4 hours 56 minutes. From the thirteenth pass on the router
works on guide tiles and the count stalls: 18, 18, 17 and 17 after passes 13 to 16, about 5 minutes each. The 17
left after pass 16, from the router's table: on M2 one end-of-line, one spacing, one short and three end-of-line
keep-outs; on M3 two spacing and one short; on M4 seven spacing and one short. Where they lie was not read, since
the router writes its report only at its end. The router was still running, in its seventeenth pass, when this
record was written, and the ECO stages had not started. At about 5 minutes a pass, the router's default limit of
passes would take it about 4 more hours if the count does not reach zero first.

R22: a clean build of d675e0a
-----------------------------

R22 is a clean ``make build/pnr/3_cts.odb`` of commit d675e0a in a new clone beside the locked limits, started
beside R21's router at the lowest scheduling priority. Its synthesized netlist, placed database and tree-stage
database are byte for byte those of R20 (the same md5 sums of ``kochia_spl.v``, ``2_place.odb`` and
``3_cts.odb``), with -18.49 ps of setup, TNS -262.04 ps and -8.65 ps of hold after the tree stage. Since
``flow/route.tcl`` has not changed since 99c1dbc, R21's route stage reads the same database with the same script
as a clean ``make signoff`` of d675e0a would.

Trials on R20's global route
----------------------------

These ran in scratch sessions beside R21's router, on the parasitics that ``estimate_parasitics -global_routing
-spef_file`` wrote after the route stage's global route of R20's database (before its electrical repair). Reading
that SPEF gives -147.3 ps of setup at SS (the flow's own estimate in the route stage: -155.4 ps).

Where setup misses
    1,164 endpoints miss setup at SS (TNS -22,379 ps), 1,047 of them by less than 40 ps. By start, 672 come from
    core 6's port, 235 from core 7's, 89 from the ``axi_arready`` input and 71 from core 5's; by end, 317 are bank
    7's store queue, and 69, 68 and 65 the macros of banks 4, 2 and 0. The worst four end at bank 5's macro: three
    from ``pay_wr_mask[6]`` of the read return (-147.3 ps at worst; R20 traced this path to the one late clock
    leaf and the macro's early clock tap) and one from core 6 (-135.5 ps). The next, at -106.1 ps, is not clock
    spread: core 6's ``entry_valid[1]`` register clocks at 585.2 ps and the bank 7 store queue register that it
    reaches at 587.0 ps, and the data path takes 1,060 ps through 15 cells, of which 103 ps is the wire into the end register
    (an OA21x2 driving 33.4 fF over six loads, 209 ps of slew). The tree stage repairs setup on placement
    parasitics and ends at -18.5 ps; this path was not compared between the two estimates.

Setup repair by every move with the global route kept up to date
    ``repair_timing -setup`` after the route stage's electrical repair (-98.97 ps, TNS -34,385 ps), inside
    ``global_route -start_incremental``: 120 repair iterations in about 17 minutes (about 8.5 s each) took it to
    -51.5 ps and TNS -8,991 ps with 76 resizes, 7 buffers, 4 buffers removed, 1 clone and 9 pin swaps. The session
    was stopped there.

Threshold swaps alone
    The sequence of ``flow/eco.tcl`` (``repair_timing -setup -sequence vt_swap``, tree drivers kept, 20 passes),
    on the same parasitics without the electrical repair: 291 cells swapped in 22 minutes, setup from -147.3 to
    -29.4 ps and TNS from -22,379 to -162.3 ps. SL cells are then 7,610 of 64,856 instances (11.7%). What is left
    starts at one register, core 6's ``read_pointer``, into the read-return entry gates' enables (-29.4 ps), bank 5's
    chip enable (-27.0 ps) and core 6's ``entry_ready`` registers (-25.4 ps), and at the ``core_req_valid[7]`` input
    into an entry gate's enable (-15.4 ps). This is why the ECO with new cells now repairs setup by every move,
    bounded to 120 iterations, ahead of its hold repair.

Hold on the same parasitics
    69 endpoints miss hold at FF, TNS -407 ps. The worst is a scan shift path inside bank 7's load arbiter
    (``after_last[5]`` to ``after_last[6]``, -50.3 ps), then a scan path between bank controls (-25.9 ps) and 24
    paths from the ``core_req_addr`` inputs (down to -17.5 ps). The ECO with new cells repairs these with delay
    cells after routing.

Global route with M2 and M3 derated further
    The router's violations sit mostly on M2 at the cell pins, and the global router is given 0.25 of M2 and M3 as
    adjustment. With 0.5 on M2 and 0.35 on M3 (M4 to M7 at 0.15 as in the flow), on R20's tree database, the
    global route was still in its 38th extra iteration of 50 after an hour, when the session's time limit stopped
    it (the flow's setting needs 10). M2's resources fell from 547,858 to 363,582 and M3's from 784,051 to 653,104.
    The derating is therefore not taken; R08 had met the same at the old outline (0.55, 0.4 and 0.25: overflow
    after 19 of 50 iterations).

The retry of the ECO with new cells
-----------------------------------

``flow/eco_cells.sh`` was run on a stand-in for OpenROAD that writes a DRT-1231 line naming a pin into its log
and fails, and then, once that pin is in ``ECO_EXTRA_PINS``, either passes or names the same pin again. With the
first it ran two sessions and passed; with the second it stopped after two sessions with status 1 and the message
that only pins already routed again were named. The pin names keep the router's escaped brackets, which is how the
database stores them: ``findITerm`` found ``g_core\[2\].u_core_port.g_entry\[0\].data\[8\]_reg/D`` in R20's tree
database and not the same name without the escapes.
