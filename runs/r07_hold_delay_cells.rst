R07 Hold repair with the kit's delay cells (trial, not finished)
===============================================================

R05 inserted 13,406 hold buffers, because the flow's dont-use pattern ``*xp*`` also bars the kit's delay cells
HB1xp67 to HB4xp67. This trial ran the clock tree stage of fe38315 on the same placed database, with one line added
ahead of hold repair::

    unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

The script was a copy outside the repository, and the change is not in ``flow/cts.tcl``.

Results
-------

Up to hold repair the run matched R05. Hold repair then used half the cells::

    [INFO RSZ-0046] Found 7274 endpoints with hold violations.
        final |       0 |    7084 |            0 |    +4.6% |  10.002 |   0.000 | ...
    [INFO RSZ-0032] Inserted 7084 hold buffers.
    [INFO RSZ-0094] Found 740 endpoints with setup violations.
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -170.046 |    -9433.3 |   -25728.4 |    740 | ...

.. list-table::
   :header-rows: 1

   * - figure
     - R05, buffers only
     - R07, delay cells allowed
   * - hold cells inserted
     - 13,406
     - 7,084
   * - area added by hold repair
     - 6.2%
     - 4.6%
   * - setup after hold repair (ps)
     - -113.4 at 64 endpoints
     - -170.0 at 740 endpoints

The delay cells halve the hold cells, but hold repair that ignores setup then puts them on paths that have little
setup slack to give, and 740 endpoints fail setup instead of 64. The setup repair after it had printed no progress
line after 13 minutes when the run was stopped at the session's end, so the final slack of this trial is not known.
Allowing the delay cells only on the input-port and SRAM-input paths, whose setup slack is large, is the next try.
