R06 First detailed route (not finished)
======================================

The clock-tree database of R05 went into the routing stage at commit 11ba52f. The run was stopped 8 minutes into
the router's second pass, since at about 80 minutes a pass it could not finish in the time left, and its 34 GB were
needed for the CI run of the next flow change. This record has only the global route, the router's first pass and
the start of its second.

Global route and repair
-----------------------

Global route after the tree reached no overflow on the same settings as the trial route of R02. Two earlier starts
of the stage repaired timing on the global-route parasitics with the route kept up to date. Setup repair against 581
endpoints and hold repair against 2,081 each showed no progress line in 15 minutes, and both starts were stopped.
The stage now repairs only electrical rules there (17 slew misses, 26 buffers) and leaves timing to the clock tree
stage and an ECO on the routed database::

    Total          4193073       1395964           33.29%             0 /  0 /  0
    4_groute timing, setup at SS and hold at FF (ps):
    worst slack max -87.53
    tns max -12549.25
    worst slack min -43.42
    [INFO DPL-0001] Placed 104489 filler instances.

Detailed route
--------------

On 12 threads the first pass took 72 minutes and 13.5 CPU hours, with a peak of 32 GB::

    Completing 100% with 29599 violations.
    elapsed time = 01:12:21, memory = 29948.54 (MB).
    [INFO DRT-0199]   Number of violations = 36797.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 10% with 36797 violations.
    elapsed time = 00:07:44, memory = 32809.85 (MB).

The violation report is written only when the router ends, so the places and kinds of these violations were not
seen. The count after a first pass says nothing yet about convergence. In R02 the bank channels were the hottest
part of the congestion map. Of the hold buffers in the clock-tree database, 748 of 13,399 lie within 15 um west of a
macro, on the side with its pins, so they are spread over the die rather than piled at the SRAMs. Where the
violations lie is not known yet.

Not run
-------

Antenna check, final views, extraction, GDS, the hand-off views and a whole sign-off run. Every check that needs
them stays in ``signoff/pending``.
