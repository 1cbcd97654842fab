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
commit 95a9505 in the same build, which changes the routed repair only. It passed ``repair_design``, routed the
5,490 touched nets and finished, and ``signoff run`` gave SIGNOFF OPEN with 27 checks passed and two open::

    routed repair: 1978 cells new, resized or moved, 5490 nets to route again
    OPEN  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 359 pins over; worst u_coefficient_generator/u_real_gain_tree/_2484_/A 0.7185 ns (at most 0.5)
    OPEN  clocks       15 of 16 items passed
            fail port_skew/func/ss_100C_1v60/clk: 0.50476 ns (at most 0.5), u_lane1/out_q[5]$_DFF_PN0_/CLK at 5.107, mean 4.602; 1 of 584 port registers over
    SIGNOFF OPEN grouper (not signed off): 27 passed; open: clocks, electrical

=========================================  ====================  ====================
Figure (sign-off, extracted)               route-4               route-6
=========================================  ====================  ====================
setup slack at ss, func                    +1.259 ns             +1.390 ns
hold slack, worst corner                   +0.057 ns             +0.037 ns
clock-pin slew at typical (limit 150 ps)   639 ps, 122 over      147 ps, none over
port registers from the mean (limit 0.5)   0.414 ns              0.505 ns, 1 of 584
pins over the 0.5 ns slew limit at ss      732 (worst 1.712 ns)  359 (worst 0.719 ns)
power on the workload (estimate)           130.9 mW              134.4 mW
cell area                                  532,262 um2           548,430 um2
=========================================  ====================  ====================

The clock-pin slew is closed. The slew misses halved and their worst fell from 1.71 to 0.72 ns. The 359 pins sit on
109 nets, and 105 of those nets were already over 0.45 ns on the extracted wires before the routed repair. The
repair works on global-route estimates, which read much less coupling capacitance than the extraction on long nets
(255 fF extracted against about 90 fF estimated on a 526 um repeater net). The one port register over the window
sits behind a second leaf buffer of its gate group (+0.24 ns), while the balance judged the group by its mean.
``route-6a.rst`` records trials on both. Our own checks passed on the restart's database (floorplan rules, hold
buffers at 2.26% of cell area, every banned cell in the replacement table, all 16 chains shifting, the four-state
reset run).
