Runs
====

One row for each run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and the
fast corner for hold, in ps. Figures that rest on the SRAM models are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cell area (um2)
   * - `R01 <r01_first_synthesis.rst>`_
     - aa94bc6
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 7,339
   * - `R02 <r02_trial_placement.rst>`_
     - 6d8060b
     - placement, trial global route
     - -19.8 (+8.5 placed)
     - -292
     - +3.6
     - 0
     - 
     - 15,083
   * - `R03 <r03_ci_placement_check.rst>`_
     - 4429229
     - stitched global placement, CI check
     - 
     - 
     - 
     - 
     - 
     - 
   * - `R04 <r04_trial_clock_tree.rst>`_
     - 4a3bacd
     - clock tree, before repair (not finished)
     - -379.9
     - -132,949
     - -199.8
     - 
     - 
     - 15,598
   * - `R05 <r05_clock_tree.rst>`_
     - fe38315
     - clock tree with setup and hold repair
     - -87.9
     - -365
     - -8.6
     - 
     - 
     - 16,644
   * - `R06 <r06_first_detailed_route.rst>`_
     - 11ba52f
     - global route after the tree, first detailed-route pass (not finished)
     - -87.5 (global route)
     - -12,549
     - -43.4
     - 0
     - 36,797 after the first pass
     - 
   * - `R07 <r07_hold_delay_cells.rst>`_
     - fe38315 and one added line
     - clock tree, hold repair with delay cells (trial, not finished)
     - -170.0 after hold repair
     - -25,728
     - +10.0 after hold repair
     - 
     - 
     - 
   * - `R08 <r08_first_full_pass.rst>`_
     - 079c43f (placement, tree), 15c615c (routing)
     - scan by clock gate, tree, two routing passes, GDS, whole sign-off run
     - -183.2 (extracted)
     - -62,953
     - -20.6 (sign-off, FF)
     - 0
     - 9,216 router violations; 377 DRC hits in the GDS
     - 16,156
   * - `R09 <r09_eco.rst>`_
     - 1995304 (ECO), R08's database
     - ECO by threshold swaps on R08's wires, GDS, whole sign-off run; ECO with new cells stopped in routing
     - -89.7 (sign-off, SS)
     - -423
     - -20.6 (sign-off, FF)
     - 0
     - R08's wires: 9,216 router violations
     - 16,156
   * - `R10 <r10_clean_build.rst>`_
     - b0daebd
     - ``make signoff`` from a clean checkout: every stage, the router's initial pass only, whole sign-off run
     - -110.2 (sign-off, SS)
     - -450
     - -26.2 (sign-off, FF)
     - 0
     - 38,170 router violations (28,492 in sign-off's count); 1,040 DRC hits in the GDS
     - 16,170
   * - `R11 <r11_new_outline.rst>`_
     - 5aaa898
     - ``make signoff`` from a clean checkout at the specification's outline, stopped at the end of the session
       after the router's initial pass
     - -110.9 (clock tree stage); -368.0 at global route
     - -4,575 (clock tree stage)
     - -40.5 (clock tree stage, FF, with the flow's 40 ps input margin)
     - 0, at the 49th of 50 extra iterations
     - 54,626 router violations after the initial pass
     - 16,446 (after the clock tree)
   * - `R12 <r12_views_load_test.rst>`_
     - 56924d3
     - hand-off views and their load test on R10's final database
     - -110.2 (hand-off SDC at SS, as R10)
     - -450
     - 
     - 
     - 
     - 16,170 (R10)
   * - `R13 <r13_power_ir_bist.rst>`_
     - 95d6ea3
     - power, IR drop and BIST on R10's final database, no new layout
     - 
     - 
     - 
     - 
     - 
     - 16,170 (R10)
   * - `R14 <r14_virtual_placement_repair.rst>`_
     - 535ab83
     - ``make signoff`` from a clean checkout: virtual repair in global placement, single-cut rail stacks; stopped
       by global route after the clock tree
     - -68.6 (clock tree stage)
     - -13,983 (clock tree stage)
     - -38.1 (clock tree stage, FF, with the flow's 40 ps input margin)
     - 127 after 50 extra iterations (stopped)
     - not routed
     - 16,618 (after the clock tree)
   * - `R15 <r15_delay_cell_hold_repair.rst>`_
     - ef431cb with f929f51's tree stage; routes in scratch sessions
     - tree stage on R14's placement with delay cells for hold repair; global route with M4 to M7 at 0.15; the
       router's initial pass
     - -19.8 (clock tree stage); -265.7 at global route
     - -1,024 (clock tree stage)
     - -54.5 (clock tree stage, FF, with the flow's 40 ps input margin)
     - 0, after 15 extra iterations
     - 50,536 router violations after the initial pass
     - 16,191 (after the clock tree)
   * - `R16 <r16_r17_clock_balance.rst>`_
     - b49beba (flow of 17a1c8e); global route in a scratch session
     - tree stage as built, global route
     - -11.49 (clock tree stage); -194.1 at global route
     - -241.18 (clock tree stage)
     - -48.50 (clock tree stage, FF)
     - 0, after 12 extra iterations
     - not routed
     - 16,095 (after the clock tree)
   * - `R17 <r16_r17_clock_balance.rst>`_
     - 4347682 on R16's placement
     - tree stage with delay buffers at early subtrees; the router's initial pass; stopped in the ECO stage
     - -16.24 (clock tree stage); -159.6 at global route; -204.8 routed and extracted
     - -225.12 (clock tree stage)
     - -29.31 (clock tree stage, FF)
     - 0, after 11 extra iterations
     - 48,147 router violations after the initial pass
     - 16,094 (after the clock tree)
   * - `R18 <r18_strap_pitch.rst>`_
     - 407d64b, clean build
     - M5 core straps at 10.8 um; the router's initial pass
     - -60.63 (clock tree stage); -156.2 at global route
     - -188.47 (clock tree stage)
     - -18.74 (clock tree stage, FF)
     - 0, after 11 extra iterations
     - 45,160 router violations after the initial pass
     - not read
   * - `R19 <r19_r20_route_and_tree.rst>`_
     - 0805f0d (flow of 407d64b), clean ``make signoff``
     - the stages up to the router as R18; the router's search-and-repair
     - -60.63 (clock tree stage); -156.2 at global route
     - -188.47 (clock tree stage)
     - -18.74 (clock tree stage, FF)
     - 0, after 11 extra iterations
     - 45,160 after the initial pass, 13,984, 13,019, 2,182, 905, 412, 290 and 197 after search-and-repair passes 1 to 7; stopped in the eighth
     - not read
   * - `R20 <r19_r20_route_and_tree.rst>`_
     - tree stage of the next flow commit on R19's placement; global route in a scratch session
     - the clock tree's buffers kept from the repairs after the balancing
     - -18.49 (clock tree stage); -155.35 at global route
     - -262.04 (clock tree stage)
     - -8.65 (clock tree stage, FF)
     - 0, after 10 extra iterations
     - not routed
     - not read
   * - `R21 <r21_routed_eco.rst>`_
     - route stage of 99c1dbc on R20's database, ECO stages of d675e0a; working build
     - the router's search-and-repair on the kept tree; trials of setup repair on the global route's parasitics
     - -155.35 at global route; -29.4 after threshold swaps alone on its parasitics (trial)
     - -39,921.64 at global route
     - -49.72 at global route (FF)
     - 0, after 10 extra iterations
     - 45,174 after the initial pass, 22 after twelve search-and-repair passes (4 h 56 min), 17 after the sixteenth; still running
     - not read
   * - `R22 <r21_routed_eco.rst>`_
     - d675e0a, clean build to the tree stage
     - synthesis, placement and tree stage, byte for byte R20's databases
     - -18.49 (clock tree stage)
     - -262.04 (clock tree stage)
     - -8.65 (clock tree stage, FF)
     - 
     - 
     - 
   * - `R23 <r23_router_stage.rst>`_
     - 1017a16, router only, on R21's global route
     - detailed route, 13 passes (trial limit)
     - -179.35 (extracted)
     - -176,253
     - -36.86 (FF, extracted)
     - 0
     - 18 (router)
     - 16,137
   * - `R24 <r24_routed_eco.rst>`_
     - 6ff1ae9, on R23's routed database
     - ECO with new cells (trial, its router stopped), final database, GDS, views, ``signoff run`` and the project's
       checks
     - -91.73 (sign-off); -33.34 after the ECO's repair, not routed
     - -5,952 (sign-off)
     - -36.86 (FF, sign-off); -7.13 after the ECO's repair, not routed
     - 0
     - 12 (sign-off routing), 2 lvs shorts
     - 16,137
   * - `R25 <r25_control_word.rst>`_
     - ae06440, clean build folder; sign-off at 600c2b9
     - synthesis to the router's end (0 violations after 21 passes), the swap ECO, final database, GDS, views,
       ``signoff run`` and the project's checks
     - -219.44 (sign-off); -288.55 routed, before the swaps
     - -63,120 (sign-off)
     - -33.58 (FF, sign-off), -46.42 (SS, sign-off)
     - 0
     - 0 (sign-off routing, lvs and drc)
     - 16,618 (routed)
   * - `R26 <r26_outline_55.rst>`_
     - c293bd9, clean build folder
     - synthesis to global route; the router to its eighth pass (324 violations), then stopped with the session
     - -5.76 (tree stage); -372.13 on the global route's estimate
     - -84.71 (tree stage)
     - -32.43 (FF, tree stage)
     - 0
     - 324 (router, pass 8)
     - 16,456 (tree stage)
   * - `R27 <r27_hreadyout_reset.rst>`_
     - e895742 (RTL of 6c436e8), clean build folder
     - sign-off (SIGNOFF FAIL, 23 passed; open ir, slack, clocks, electrical)
     - -236.44 (sign-off); -297.06 routed, before the swaps
     - -34,460 (sign-off)
     - -52.38 (FF, sign-off)
     - 0
     - 0 (sign-off routing)
     - 16,718 (final)
   * - `R28 <r28_estimate_leaves_straps.rst>`_
     - bc86063, router threads of 24597cf, clean build folder
     - synthesis to global route; the router to its tenth pass (532 violations), stopped with the session; resumed
       from that pass's snapshot, four times stopped with DRT-1231, then without the tree's non-default rules
       to 104 violations after thirteen more passes, stopped by the end of the session
     - -152.47 (tree stage, correlated estimate); -611.23 on the global route's estimate
     - -10,131 (tree stage)
     - -30.45 (FF, tree stage)
     - 0
     - 104 (resumed router, pass 13)
     - 16,978 (tree stage)
