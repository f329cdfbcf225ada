Kochia-SPL design review
========================

The plan went through an independent review before any design work. The review started from the requirements and
the plan alone, worked concrete cases through them step by step (area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the design's own hazards), recomputed the
budgets, and kept only faults that a failing case shows. The plan was then fixed. A second review of the fixed plan
found six more cases, which were settled before the specification was written.

Each row names the testbench run or flow run that covers it. The testbench runs are described in
*Kochia-SPL specification*, section Testbench runs. The status names the run and commit that last showed each case.

.. list-table:: First review
   :header-rows: 1
   :widths: 6 34 8 32 14 6

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - DR-1
     - With 4-beat headers back to back, each bank takes a header word every second cycle and payload beats fill the
       gaps, so a rule that only keeps payload from winning two cycles running never acts. Loads wait about 256
       cycles, the in-order ports stall, slots fill and ``hdr_tready`` drops.
     - serious
     - Fairness counts grants. A payload grant sets a flag in the bank that a load or drain grant clears, and while
       it is set a waiting load or full queue wins over payload, with ``axi_rready`` held low.
     - ``conflicts`` (load wait bound), ``workload`` (``cycles_per_header`` 4.0)
     - passes, bench at dd945d9
   * - DR-2
     - One-beat headers back to back write banks 0 to 3 in every cycle, since every slot starts in bank 0, for up to
       128 cycles. No core can load word 0 of its header meanwhile.
     - serious
     - After a header whose last beat went to banks 0 to 3, ``hdr_tready`` stays low for one cycle, so no bank takes
       header words in two consecutive cycles.
     - ``conflicts``
     - passes, bench at dd945d9, seen through hdr_tready and load waits only
   * - DR-3
     - A registered ``hdr_tready`` computed from registered state lags the commit. With one core enabled and 15 slots
       busy, the last slot is taken in cycle t and a second one-beat header is taken in cycle t+1 with no eligible
       core. The last credit fails the same way.
     - serious
     - ``hdr_tready`` is loaded from the state after this cycle's commit, so the chosen core needs two free slots and
       two credits to stay eligible.
     - ``dispatch``
     - passes, bench at dd945d9
   * - DR-4
     - ``hdr_tready`` drops inside a header when enables change or the last slot goes. The header keeps its slot,
       BIST can run under it, and its tail is later taken as a new header.
     - serious
     - Eligibility and enables apply at header boundaries only. Inside a header ``hdr_tready`` depends only on skid
       room.
     - ``dispatch``
     - passes, bench at dd945d9
   * - DR-5
     - A header dispatch and a pull of one core both see a credit count of 1 in one cycle and both take it, which
       gives 33 reservations for 32 ring entries.
     - serious
     - One owner updates each core's count once a cycle, and a pull needs at least two credits.
     - ``dispatch``
     - passes, bench at dd945d9
   * - DR-6
     - The workload's bank demand was not stated. A full header's loads and payload can exceed the 16 accesses per
       header that headers leave free, so a short window reports 4.0 and a long one fails.
     - serious
     - The workload is defined at about 12 of the 16 free accesses per header, and the measuring window opens after
       256 headers.
     - ``workload``
     - passes, 4.00 cycles a header, bench at dd945d9
   * - DR-7
     - A BIST start by toggle fires by itself after a reset of either domain alone, and wipes every bank and ring
       under live traffic.
     - serious
     - Level request and acknowledge. The ``clk``-side edge register resets to the synchronized value.
     - ``reset_core``, ``reset_fabric`` (each after a completed BIST)
     - passes, bench at dd945d9
   * - DR-8
     - The BIST quiet condition misses a header that straddles the start (beats 0 and 1 before it, 2 and 3 after),
       and never holds while one core polls its event ring.
     - serious
     - Once the request reaches the core domain, ``core_req_ready`` drops at once and ``hdr_tready`` at the next
       header boundary. Quiet means ingress between headers, every pull structure empty, store queues drained and
       every response returned.
     - ``bist``
     - passes, bench at dd945d9
   * - DR-9
     - Flops behind a clock gate that is off see no edge during a synchronous reset, so ``core_rsp_valid``, ring
       pointers and queue valid bits leave reset with random values.
     - serious
     - The synchronized reset forces every clock gate on, at both levels, for at least two edges.
     - four-state reset simulation, signoff gatesim from random starts, ``reset_core``, ``reset_fabric``
     - four-state run passes on the RTL and on the final netlists of R08, R09 and R10, whose chains end on reset
       flops (after it failed on ``scan_out[4]`` in R05); reset runs pass; signoff gatesim passes on the final
       netlists of R08, R09 and R10
   * - DR-10
     - An ``hclk`` reset alone sends a base and buffer size of zero to pulls already queued or accepted, which then
       read the wrong bytes with an OKAY response.
     - serious
     - A configuration-valid bit that software sets last. While it is clear nothing is dispatched and pulls are
       refused. Each pull latches its address when it is accepted.
     - ``reset_fabric``
     - passes, bench at dd945d9
   * - DR-11
     - A 4-beat pull at byte offset 0xFE0 issues an INCR burst that crosses a 4 KB boundary, which AXI4 forbids.
     - serious
     - A pull must stay inside one 128-byte block, and the base and buffer size are multiples of 128 bytes. Any other
       pull is refused with its own status bit.
     - ``pulls``, with an AXI4 assertion that no burst crosses 4 KB
     - passes, bench at dd945d9
   * - DR-12
     - The fakeram Liberty charges 1.345 pJ on every clock edge whatever the enable, about 34 mW for the eleven
       macros at any activity, and the 2.0 mW model in ``macro_mw`` would come on top of it. SRAM power is counted
       twice.
     - serious
     - Run-time Liberty copies without internal and leakage power, timing unchanged. ``macro_mw`` is 2.0 mW times
       the highest enable activity of each macro type.
     - power script, IR run
     - Liberty copies and SRAM power per type in place; on the final layout of R10 the power script gives idle 12.0%
       and quarter 35.4% of full load, and signoff's IR drop is 1.63% on VDD and on VSS (estimates)
   * - DR-13
     - The north band cannot route its east-west buses. About 1,130 wires cross mid-die in a band of about 36 um
       (about 1,310 tracks on M4 and M6) beside 15,000 cells.
     - serious
     - The 512 read-data bits run east-west on M6 over the bank row. Band heights come from wire counts at trial
       placement.
     - trial placement (congestion map and overflow in its run record)
     - done in R02: no overflow at trial global route, channels the hottest part; no overflow at global route after
       the clock tree (R05 and R08 databases)
   * - DR-14
     - Unit gates woken from registered state miss the first transfer after idle. A header beat or core request taken
       while ready is high lands on flops that get no edge.
     - serious
     - Port-facing capture registers sit behind leaf gates enabled by valid and the registered ready, on a branch
       that is not gated higher up.
     - ``idle``, clock tree run R05
     - passes, bench at 5d539aa; the entry-gate enables miss setup by up to 93 ps after the tree (R05, R08) and by
       89.7 ps at sign-off after the ECO of R09 and 110.2 ps in R10, where they are the worst endpoints; open
   * - DR-15
     - A crossing limit of 1.111 ns in the limits file had no requirement behind it and capped every crossing bound
       at one core period.
     - minor
     - Removed from the limits. The SDC bounds each crossing, with its written reason.
     - signoff sdc and constrained
     - passes in the early sign-off run on the stitched placement
   * - DR-16
     - A cell figure of 100,000 in the limits file, with the allowed ratio of 1.5, lets 150,000 synthesized cells
       pass against a plan of about 50,000.
     - minor
     - Not adopted. The 50,000 is an estimate, and the figure is a ceiling at twice it, because synthesis settings
       alone move ASAP7 counts by half or more, and a limit that a conforming design fails cannot be mended. The
       logic-cell count is tracked against the planned size and sets ``STORE_DEPTH``.
     - first synthesis (cell count and depth choice in its run record)
     - done in R01
   * - DR-17
     - The unit estimates add to 44,100 at depth 4, so "nearest 50,000" always picks depth 6, and the 4,000 hold
       buffers on SRAM inputs are in neither figure.
     - minor
     - The count is defined as synthesized logic cells before scan, clock tree and hold buffers. The unit figures are
       marked rough and are replaced by the first synthesis.
     - first synthesis
     - done in R01
   * - DR-18
     - Two ring macros stacked against the west edge (67 um) do not fit in the south band (about 55 um).
     - minor
     - The ring macros end the bank row, that of cores 0 to 3 at the west and that of cores 4 to 7 at the east.
     - floorplan check
     - passes in the floorplan check on the stitched placement
   * - DR-19
     - Completion status keeps only the last beat's response, so an error on an earlier beat reads as OKAY.
     - minor
     - A sticky worst response for each ID in flops, cleared at AR issue.
     - ``pulls`` (SLVERR on beat 1 of 4)
     - passes, bench at dd945d9
   * - DR-20
     - One core's 17th pull at the head of a single pull queue blocks every other core's pulls for a memory round
       trip.
     - minor
     - The limit of 16 pulls a core counts queued and outstanding pulls and is checked when the pull is taken, where
       stalling that core's port is safe.
     - ``pulls`` (one core over its limit while others pull)
     - passes, bench at dd945d9

.. list-table:: Second review
   :header-rows: 1
   :widths: 6 34 8 32 14 6

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R2-1
     - A pull whose destination is a free slot is accepted. A header is then dispatched to that slot, and the pull's
       beats overwrite it.
     - serious
     - The whole destination of a pull must lie inside one slot that the issuing core holds, or the pull is refused
       with its own status bit. Software must not release a slot before it has popped the completion of every pull
       into it, which the hardware does not check.
     - ``pulls``, ``misuse``
     - passes, bench at dd945d9
   * - R2-2
     - A drain of a full queue clears the payload flag, so with stores that keep a queue full, the bank's free cycles
       alternate between payload and drains, and a waiting load never wins.
     - serious
     - A load-turn flag in each bank, set by a full-queue drain and cleared by a load grant or when no load waits.
       While it is set a waiting load wins the bank's next cycle not taken by a header word, so every load has a
       bounded wait.
     - ``conflicts``
     - passes, bench at dd945d9
   * - R2-3
     - An ``rst_n`` reset while a BIST request is high resets the ``clk``-side synchronizer and edge register, so the
       request is never seen rising and never acknowledged. The request stays pending and BIST cannot be started
       again until ``hresetn``.
     - serious
     - The ``clk``-side synchronizer of the request is not reset. After a ``clk``-domain reset, a request that is
       already high is acknowledged without a run and reported as aborted.
     - ``reset_core``
     - passes, bench at dd945d9
   * - R2-4
     - An ``hresetn`` reset clears the configuration snapshot registers while the ``clk`` side is taking them, so the
       core domain can hold configuration-valid set with a zero base or buffer size.
     - serious
     - The snapshot data registers are not reset, only the request is, and new data are loaded only when the request
       and the synchronized acknowledge are both low. The status snapshot works the same way.
     - ``reset_fabric``
     - bench at dd945d9 passes; signoff crossings passes on the final netlists of R08, R09 and R10
   * - R2-5
     - A core that runs on through BIST or an ``rst_n`` reset still believes it holds its slots. After a new header
       is dispatched to one of them, the core's late release frees a slot that the new header holds.
     - serious
     - All eight cores are reset with ``rst_n``. Software holds every core away from the scratchpad, in reset or
       parked outside the block, from before BIST starts until it finishes.
     - ``reset_core``, ``bist``
     - specified; the bench keeps its cores quiet over BIST and resets
   * - R2-6
     - The first AHB access after ``hresetn`` is lost. Its address phase falls while the synchronized reset is still
       asserted, and AHB-Lite cannot refuse an address phase.
     - serious
     - ``hresetn`` is deasserted synchronously to ``hclk``. The address-phase registers take it straight from the port
       as their synchronous reset and work from the first cycle after it rises. An access that lands while the
       synchronized reset is still asserted has its data phase extended until that reset ends, and is then
       performed. That path from the port is timed as an ordinary ``hclk`` input, for setup and hold.
     - ``reset_fabric``; the path's checks in R25
     - passes, bench at dd945d9; on R25's routed and extracted layout hold +14.1 ps at FF and setup +1,203 ps
       at SS in ``func``, hold +15.2 ps at FF in ``shift``; R25's sign-off run times the path in both modes and
       lists no ``hresetn`` path among its misses (``shift`` output setup through the test bypass +1,536 ps)

Found by the protocol models
----------------------------

The models were written alongside the RTL. One of their findings changed the design and is kept here with the
review's findings.

.. list-table:: Protocol models
   :header-rows: 1
   :widths: 6 34 8 32 14 6

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - M-1
     - A payload beat needs all four of its banks in one cycle. When one bank refuses it, a bank that would take it
       serves its own load or drain instead. Two banks can then take turns refusing the beat, one granting a
       load-turn load while the other drains a full queue, and the beat is never written.
     - serious
     - A bank that would take the beat stays idle in a cycle where another bank refuses it. The beat then waits at
       most four non-header cycles, and the load-wait bound grows from 52 to 68 cycles.
     - ``payload_pair`` model, ``conflicts``
     - passes, model and bench at dd945d9

Closure findings
----------------

After the first whole run to GDS (R10), its layout picture, run records, pending rows and flow scripts were read
for the causes of the open sign-off items. Each finding below names the run that checks its fix.

.. list-table:: Closure findings
   :header-rows: 1
   :widths: 6 34 8 32 14 6

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - C-1
     - The floorplan counted the 2 um macro halos as used area, so R10's die was 229.6 x 145.3 um (33,345 um2),
       17% larger than the specification's outline at 54% of cells and macros over the core.
     - serious
     - Utilization counts cells and macros over the core. The die was 211.9 x 134.2 um (28,435 um2) against the
       specification's 28,600 um2, and the bank row of 202.48 um fits the 207.8 um core with 0.8 um more in each
       channel. The second control-word register (ae06440) took the die to 28,969 um2 at 54% (R25), so the core is
       now sized at 55%: 211.896 x 134.190 um, 28,434 um2 with the RTL of 6c436e8.
     - R11 floorplan, R24, R25 and R27 ``signoff`` goals
     - closed: sign-off's goals check passes on R27 (28,434 um2), as on R24; R25 (28,969 um2) failed it
   * - C-2
     - Clock skew was 353 ps in R10 (register arrivals 402 to 561 ps at SS on the final parasitics), 820 of 3,081
       port registers sat more than 55.6 ps from the mean arrival, clock slew reached 181 ps, and hold repair added
       6,492 buffers.
     - serious
     - Open. Trials on R10's placement, none adopted (R11 record): cloning each widely spread clock gate raised the
       mean arrival by 115 ps; the tree builder's level balance changed nothing; delay chains at the roots of early
       leaf nets cut the spread of register arrivals from 140 to 109 ps (placement parasitics) but cost 2,746 buffers
       and 70 ps of mean arrival, which the gates' enables lose. ``make pnr-clock-image`` now draws the tree and the
       register arrivals. The tree stage now puts delay buffers in front of the highest subtrees whose leaves all
       arrive early against a window below the latest (28 buffers in R17), and hold repair uses the kit's delay
       cells. The setup repair after the balancing swapped the tree's root, trunk and delay buffers to SL (R18 and
       R19); the tree's buffers are now kept from every repair after the balancing, and the stage stops if a tree
       cell changes.
     - R11 record, R14 clock picture, R15 tree stage, R16 to R20 tree stages
     - open; register arrivals at the tree stage 410 to 560 ps in R16, 507 to 584 ps in R17, 459 to 584 ps in R18
       and R19 (the swapped trunk) and 505 to 587 ps in R20 with the tree kept (mean 529 ps); hold cells 2,202
       (R17), 2,043 (R19) and 1,979 (R20); routed with the tree kept (R24): clk skew 352 ps at SS over all
       sinks, the port-skew items of sign-off's clocks check pass, clock slew up to 235.3 ps at TT (380 pins over
       60 ps); R25: clk skew 322 ps, port skew 68.1 ps against 55.6 ps at SS (372 of 3,101 port registers), clock
       slew 363.3 ps at TT (92 pins) on a leaf net of 13 registers over 85 um; R27: clk skew 374 ps, port skew
       42.0 ps (passes), clock slew 350.5 ps at TT (160 pins, worst at the header ingress's core registers); the tree
       stage now buffers clock nets over 60 um (bc86063, 56 buffers in R28), not yet routed
   * - C-3
     - The router's initial pass left 38,170 violations in R10 with no global-route overflow, 10,518 of them
       end-of-line keep-outs on M2, so pin access and not capacity limits it. Hits gather at the M5 strap via
       stacks (x modulo 5.4 um) and in the north band.
     - serious
     - One free site beside each cell at legalization in placement. The same after the tree (8,106 neighbouring
       cells abutted there in R15) did not lower the router's initial count (51,580 against 50,536). Half of M2
       held back at global route does not clear overflow on the new outline, so M2 and M3 stay at 0.25, and M4 to
       M7 are derated by 0.15. The placer's own timing repair
       stays virtual (placed wire length 12% shorter), and the rails join the M5 straps by single-cut stacks, since
       28% of R11's M3 and M4 hits sat under the straps. The M5 core straps stand at 10.8 um, which halves the
       stacks.
     - R11 routing, R14 and R15 global route, R15 router trials, R17 and R18 initial passes, R19 and R21
       search-and-repair, R21 global route trial with M2 and M3 derated further
     - open; the router's initial pass left 48,147 violations in R17 and 45,160 in R18 with the wider straps (in 23
       minutes against 65), no longer gathered under the straps; M2 end-of-line keep-outs and shorts at the cell
       pins lead (7,031 and 4,393 in R18), two thirds in the north band; R19's search-and-repair passes took
       45,160 to 13,984, 13,019, 2,182, 905, 412, 290 and 197, and R21's took 45,174 to 22 after twelve passes in
       4 hours 56 minutes and stalled at 17 after sixteen, still running; R23, the router as a stage of its own on R21's
       global route, repeated R21's counts pass for pass and left 18 after thirteen passes in 4 hours 46 minutes
       (11 metal spacing, 3 shorts, 4 end-of-line), which sign-off counts as 12 at two spots in R24 (2 lvs
       shorts, drc passes on 62 of 308 windows); R25, a clean build of ae06440, ended with no violation after 21
       passes in 3 hours 24 minutes, and R27 after 16 passes in 2 hours 54 minutes, with routing, lvs and drc
       passing on both; the router's time stays open; with the wider strap pitch the static drop on VDD is 2.49%
       against 2.4% in R24 and 3.73% in R27 (estimates), worst in the cell row just north of the bank row; that
       row's VDD rail had 8 stacks to M5 against 20 to 24, and the core straps now reach it (bc86063), not yet
       measured; R28's router was stopped after ten passes (532 violations against R27's 42), and four starts of
       the route stage from that pass's snapshot each stopped in the router's third pass with DRT-1231 on a pin of
       a routed net; read back, every net with the tree's double-spacing rule carried spacing violations, and with
       the rule taken off the snapshot the router converged at about two minutes a pass (R28 record)
   * - C-4
     - ``core_req_valid`` and ``hdr_tvalid`` reached their port-facing clock gates' enables through three cells
       while the gates' clock pins sit about 155 ps early (setup -110.2 ps in R10).
     - serious
     - A registered ready per skid entry and a registered ``commit_ready``, so each enable is the port's valid and
       one register. ``make formal`` proves the new enables equal the old ones.
     - ``make formal``, bench, R11 and R14 tree stage
     - passes at the tree stage in R14 (every entry and port gate +7.4 ps or more, placement parasitics); not routed
   * - C-5
     - Registers fed from ports with a minimum delay of 0 missed hold at FF when their clock arrived late against
       the mean (-26.2 ps, 193 endpoints in R10).
     - serious
     - The flow repaired input hold with 40 ps to spare from R11 to R15. That left 704 input paths short after R15's
       tree stage, since some port registers clock 82 ps after the mean arrival, so the flow now repairs input hold
       without a margin and an ECO stage repairs hold on the routed, extracted database.
     - R11, R14 and R15 slack
     - open; on R24's final layout hold misses by -36.86 ps at FF (305 endpoints, worst on a bank 7 scan path),
       -17.2 ps at SS and -29.6 ps at TT; on R25's by -33.6 ps at FF (367 endpoints), -46.4 ps at SS and -39.1 ps
       at TT, all on the core port inputs; on R27's by -52.4 ps at FF (149 endpoints, inside the header ingress),
       -29.0 ps at SS and -30.3 ps at TT (core port inputs); the ECO with new cells repairs it to -7.13 ps (R24) and -8.33 ps (R25
       trial) but its router does not converge, so it is off in the chain
   * - C-6
     - The ECO stage can only swap thresholds, because the ECO that adds cells did not route (1.38 million
       violations in R09).
     - moderate
     - ``flow/eco_cells.tcl`` repairs setup by every move (at most 120 iterations) and then hold with new cells
       after the threshold swaps, removes the wires of the nets that the changed cells touch and of the nets on
       cells within 1 um of them, and routes those from an incremental global route. On R10's wires the router
       stopped with DRT-1231 on pins that the ECO did not touch; ``flow/eco_cells.sh`` starts the stage again with
       the named pins' nets as well, up to four sessions. On R20's global-route parasitics threshold swaps alone
       left -29.4 ps of setup from -147.3 ps (R21 trial).
     - R11 and R14 records, R15 trial up to the router, R21 trials, R24; the retry script on a stand-in command
       that names a pin once and then again
     - open; on R23's routed database the threshold swaps (2,032 cells) took setup from -179.35 to -91.73 ps, and
       the ECO with new cells stopped in its setup repair with RSZ-0074 (the incremental global route of a database
       read from disk holds no whole route for some nets); in R24 the repair runs without buffering moves and takes
       setup to -33.34 ps and hold to -7.13 ps, but its router's first pass counts 1.4 million violations at 30% of
       the die, as in R09, so the stage is off in the chain unless ``ECO_CELLS=1``; on R25's database the repair
       reaches -108.54 ps and -8.33 ps, and the router counts 1,176,542 at 30%, with or without the new cells'
       supplies joined first; a probe that reroutes 20 nets and changes no cell counts 571 at the same point,
       before and after the swaps
   * - C-7
     - The bank controls fill the south band while the core ports sit in the north, so the load request and grant
       loop crosses the bank row twice, and the north band holds the DRC hot spot.
     - moderate
     - The band split follows the measured cell density (north band 0.49 of the height outside the row since R15;
       0.47 before), and the layout picture has a legend of units. Placement guides for the bank controls and the
       read crossbar are open.
     - R11 layout picture, R14 region trial
     - band split and legend in R11, split 0.49 from R15's trial (1.7% shorter global route); a region for each
       core port failed, since the placer fences regions; placement guides open
   * - C-8
     - R10's clean clone stood where the sign-off command found no lock to compare with.
     - moderate
     - R11 and R14 ran from clean clones beside the locked limits.
     - R11 and R14 ``lock``
     - neither run reached its sign-off run
   * - C-9
     - Mutant survivors 5 and 24 were said to change no port on the strength of scratch proofs, and the STATUS
       timing check assumed exactly two synchronizer edges where the specification allows two or three.
     - moderate
     - ``make formal`` proves both survivors equivalent at the ports. The STATUS check accepts two or three edges
       with an early bound at the third, so the STATUS mutant survives and is listed.
     - ``make formal``, bench ``idle``
     - passes, ``make formal`` and bench at 9ef1bf1

Third review
------------

The changes to the floorplan, the clock structure, hold and the RTL after R10 went through the same kind of
review before the first long run on them. The cases below were worked on the plan and on R10's databases.

.. list-table:: Third review
   :header-rows: 1
   :widths: 6 34 8 32 14 6

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R3-1
     - Pin placement on the new outline stopped on the south-east edge. The tracker's keep-out starts at
       x = 199.48 um, the last free M7 track lies at 199.06 um and the last M5 track at 199.45 um, so strict M5 and
       M7 alternation wanted an M7 track after the last M5 pin and found none.
     - serious
     - A pin takes the other layer when its own has no free track left before the edge's end.
     - R11 floorplan
     - passes, R11 floorplan
   * - R3-2
     - Cloning widely spread clock gates clones exactly the port-facing ones (core 6's entry gate enable grows from
       one load over 0.33 um to four over 129 um, the first-beat gate's to six over 262 um), which undoes the RTL
       change, and puts 201 more loads on ``test_mode`` (3.5 ns of slew at placement).
     - serious
     - Cloning is not in the flow. The trial also raised the mean clock arrival by 115 ps.
     - R11 record
     - not adopted
   * - R3-3
     - Buffers at the roots of early leaf nets also land on ungated nets (15 of 16 qualify, 156 registers), which
       toggle in idle, and a target taken afresh in each pass ratchets the mean arrival up by 39 to 65 ps, which
       every port-facing gate enable loses.
     - moderate
     - The balance step is not in the flow. A second version with a fixed target raised the mean by 70 ps, so the
       cost to the gates' enables stands.
     - R11 record
     - not adopted
   * - R3-4
     - A port register whose clock sits 55.6 ps late against the mean, as the port-skew check allows, misses hold at
       FF on a path of 77.7 ps (``core_req_valid`` into ``core_req_ready``: R10 had +8.3 ps at the tree stage and
       -26.2 ps after routing). The flow's 10 ps hold margin does not cover it.
     - serious
     - The flow repaired input hold with 40 ps to spare from R11 to R15, which the late port registers could not
       take within their setup budgets (704 input paths short in R15). Input hold is now repaired without a margin
       before routing and again on the routed, extracted database by the ECO stage.
     - R11 and R15 slack
     - open; hold after routing not reached
   * - R3-5
     - The band split is computed before the bank row snaps to the 2.16 um grid, so the north band is 40.35 um
       and not 41.30 um. Cell density is then 52.7% north and 50.3% south at R10's cell areas.
     - minor
     - None needed at these densities.
     - R11 floorplan
     - accepted
   * - R3-6
     - The registered ready copies were checked for equivalence in every reachable state, including reset
       release, ``bist_hold`` and ``test_mode``. No fault was found. Synthesis merges the gate wrapper's OR with
       reset into one AO21 cell, so the enable is one cell from the port, and two after the input buffer.
     - none
     - None needed.
     - ``make formal``
     - passes at 9ef1bf1
