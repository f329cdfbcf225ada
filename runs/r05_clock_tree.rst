R05 Clock tree with registered bank wake and repair
==================================================

R04 left three groups of setup misses after the trial tree and no setup repair. This run changed the RTL for the
first group, the flow mode's SDC for the third, and the clock tree stage (``flow/cts.tcl``) for the gate sizes, the
SRAM clock taps and the repair. It started from a new synthesis and placement of commit 5d539aa, and the stage
script is that of fe38315.

Changes
-------

- Each core port registers ``bank_wake``, the banks of its valid entries and of the request it accepts in that
  cycle, and the bank unit gate takes its enable from these registers, the header and payload masks and its own
  state. Before, the enable was built through the skid's head multiplexer and the bank decode of all eight cores.
- In the flow mode ``scan_en`` is bounded by the shift period, since it is held in both sign-off modes.
- Gates with more than 8 sinks get ICGx2 and with more than 32 ICGx4. In R04 the bank gate's ICGx1 took 120 ps to
  drive its two tree buffers.
- Each SRAM hangs, through a buffer of its own, on the register-tree net within 60 um whose arrival is nearest
  80 ps before the mean flop arrival. In R04 it hung on the nearest leaf, which put its clock after the flops that
  drive its inputs.
- Setup is repaired at SS after the tree, then hold at FF with a 10 ps margin, then setup again.

Results
-------

From ``3_cts.log``::

    Clock gates resized: 164
    Mean flop clock arrival 482.2 ps, SRAM tap target 402.2 ps
      g_bank\[3\].u_bank_memory.u_macro   from clknet_1_0_0_clk_regs   404.9 ps   30.2 um away
    3_cts_built timing, setup at SS and hold at FF (ps):
    worst slack max -276.53
    worst slack min -101.86
    [INFO RSZ-0032] Inserted 13406 hold buffers.
    3_cts timing, setup at SS and hold at FF (ps):
    worst slack max -87.86
    tns max -365.48
    worst slack min -8.58
    Design area 16644 um^2 52% utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - R04, trial tree
     - R05, after the tree
     - R05, after repair
   * - setup WNS (ps)
     - -379.9
     - -276.5
     - -87.9
   * - setup TNS (ps)
     - -132,949
     - -61,577
     - -365
   * - hold WNS (ps)
     - -199.8
     - -101.9
     - -8.6
   * - mean flop clock arrival (ps)
     - about 600
     - 482
     - 
   * - cell area (um2)
     - 15,598
     - 15,662
     - 16,644

The bank gate enables no longer appear among the misses. Right after the tree the worst paths ran from the reset
synchronizer to the unit gates' force inputs (-276 ps), since the gates' clock pins sit about 300 ps ahead of the
flops. Setup repair rebuilt that fan-out and cleared them.

Open after this run
-------------------

- Seven endpoints still miss setup, all port-facing leaf gates: ``core_req_valid`` into the core ports' entry gates
  (-88 ps worst) and ``hdr_tvalid`` into the header's first-beat gate. Each gate's clock pin sits about 155 ps
  before the mean arrival that the port budget counts from, and the enable is built from the port valid, the
  registered ready and the write pointer in three cells with a long wire from the north edge. Moving every gate to
  the median of its sinks was tried on the same database before repair and changed these paths by less than 5 ps, so the fix
  lies in the enable logic, for example a registered per-entry ready so that only one cell remains after the port.
- Hold repair inserted 13,406 buffers, against about 4,000 in the plan. On a trial tree of the same database, before
  the SRAM taps moved, 5,114 endpoints missed hold. The largest groups were registers fed from input ports (637 AXI
  read-data and 263 header-beat bits), whose minimum delay of 0 counts from the mean arrival while their capture
  flops sit behind gates up to 90 ps later, and SRAM inputs (698). The rest were spread over the design in groups
  of a few dozen, from the skew between gated branches.
- Hold repair that weighs setup made no progress in 20 minutes on 7,800 endpoints and was stopped, so this run
  lets hold repair ignore setup and repairs setup once more afterwards.

.. image:: images/r05_cts.png
   :width: 640
   :alt: Layout after the clock tree and repair, drawn from a DEF written from 3_cts.odb

Project checks on this netlist
------------------------------

The project's checks were run on a netlist written from ``3_cts.odb`` (tap and fill cells removed), with the chain
file of the same placement. No parasitics were read, so the power figures count pin capacitance only and are
estimates, as are the SRAM shares::

    CHECK scan_shift PASS 12 of 12 chains shift (10745 flops, longest 955)
    CHECK vt_mix PASS 6.6% SLVT (limit 28%)
    CHECK clock_gating PASS 98.3% of flops gated (limit 90%)
    standard cells: idle 13.6% of full (limit 15%), quarter 36.4% of full (limit 40%)
    CHECK power PASS idle 13.6% and quarter 36.4% of full-load standard-cell power (10.688 mW)
    CHECK sram_idle PASS worst SRAM enabled in 0.00% of idle cycles (limit 2%, window 203-9091 ns)
    CHECK utilization_skew PASS utilization 52.0%; clk skew 346 ps, insertion delay 427 to 625 ps; hclk skew 195 ps,
      insertion delay 183 to 239 ps (SS corner, estimated parasitics, build/pnr/3_cts.odb)

The four-state reset simulation fails on this netlist, which it had not been run on before::

    unknown: scan_out[4] is x at 18.348 ns (cycle 16, rst_n 0, hresetn 0)
    CHECK four_state FAIL 1 control output bits unknown after reset

Chain 4 ends on ``u_clock_crossing.u_status_source.held[37]_reg``, a status snapshot word, which has no reset by
design. The stitching script orders each chain by location and so can end it on any flop. It should end each chain
on a flop with a reset, so that every ``scan_out`` is known after reset. Commit a22b20a makes that change in
``flow/scan_stitch.py``. The global placement of this run, stitched again by it into a copy, passes::

    CHECK four_state PASS 0 control output bits unknown after reset (2_2_scan.v of the restitched copy)

The clock tree and routing of this run keep the old chains.

Idle power rose from 5.2% of full load on the synthesized netlist to 13.6% here. The ungated part of the tree now
carries the delay buffers with which the tree builder balances the gated branches (up to 15 BUFx12 in a row ahead of
the register tree), and these toggle in every cycle. With wire capacitance the idle share will rise further, so the
idle target is at risk. A tree whose gated branches need less balancing, or balancing placed below the unit gates,
is the next step for it.

Nothing of this stage was checked by sign-off.
