Clock tree with slow-net splits and halfway copies (routed, repair not finished)
================================================================================

The third attempt at the clock and electrical misses changes the clock stage only:

* Every clock net whose placement estimate is over 0.35 ns at the slow corner is split again at 400 um, in addition
  to the 800 um rule. On the nets over the limit in ``route-4`` the extracted wires read a median 17% and a 90th
  percentile 38% more slew than the estimate, so 0.35 ns leaves room for the 0.5 ns limit. Only these nets get the
  shorter rule, because a 400 um rule for the whole tree took 3,483 hold buffers (``route-5a``).
* A late port group's copy of the buffer above it is at least a clkbuf_8 and stands halfway between that buffer and
  the group. Beside the buffer it drove its group over up to 900 um.

Runs
----

A clock stage on the placement of ``route-5`` (4 threads, side build, without the clkbuf_8 minimum) gave these
probe figures on placement estimates:

==============================================  ==================  ==================
Figure (placement estimate)                     route-5             this clock stage
==============================================  ==================  ==================
clock pins over 0.30 ns at the slow corner      3 (worst 0.785 ns)  0
worst register clock pin at typical             183 ps              126 ps
clock pins over 110 ps at typical, gates too    15                  17
==============================================  ==================  ==================

Two clean clones of the commit that carries the change (894d6bc and f057d11, identical in every stage input up to
detailed routing, 8 threads) then gave byte-identical clock tree and routed databases::

    clock wires: 18 clock buffers on 898 clock nets
    clock wires: 27 clock buffers on 46 slow clock nets
    port balance round 6: mean 4.605 ns, 125 groups from -0.116 to +0.115 ns (fast -0.067 to +0.062), 0 moved
    port balance: 84 buffers inserted, 57 buffers copied for late groups
    [INFO RSZ-0032] Inserted 1772 hold buffers.
    Total          2272123        508614           22.38%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.

The port groups sit within +-0.12 ns of the mean, global routing has no overflow and detailed routing ends clean.
Hold takes 1,772 buffers against 1,115 in ``route-5``, because the added buffers spread the tree's arrivals.

Both runs then stopped in the routed repair on the problems recorded in ``route-5.rst``: the first with the legalizer
crash, the second with ``repair_design`` making no progress. The second was restarted from the routed repair with
commit 95a9505 in the same build. Unlike the restart of ``route-5``, it passed ``repair_design`` and was in the
routed repair's detailed routing when this record was written, so no extracted clock or electrical figure exists
for this attempt yet.
