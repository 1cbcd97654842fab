Routed repair sized from the extracted slews (trial on route-6's database)
==========================================================================

A trial of the routed repair that ``route-6a`` proposed, on ``route-6``'s routed database in the side build, with
the script of ``flow/routed_repair.tcl`` and ``flow/port_balance.tcl`` as committed in 4a164a9. The committed files
differ from the trial's only in comments, log text and an unused procedure taken out, and the clock-net walk has
since moved into ``flow/clock_nets.tcl`` (the same 1,038 nets on ``route-6``'s database). It ran at 4 threads,
not the 8 of ``make``, so a clean run of the committed flow will route differently in detail. It differs from the
last trial of ``route-6a`` in three ways:

* Signal drivers are sized from the extracted slews after the first slew repair and before hold repair, so hold
  repair sees them. No buffer is added for a driver at its largest size.
* Clock nets are not split.
* Short nets are not left out of slew repair. No net failed to get a tree (RSZ-0074), since nothing changes before
  global routing.

The balance still moves the late leaf buffers up itself::

    slow nets on the extracted wires: 1317, 375 drivers resized, 0 buffers inserted, 286 left
    port balance round 1: mean 4.561 ns, 141 groups from -0.223 to +0.507 ns (fast -0.108 to +0.177), 4 moved
    port balance: 0 buffers inserted, 0 buffers copied for late groups, 4 leaf buffers moved up
    routed repair: 2391 cells new, resized or moved, 6505 nets to route again
    fail slew/func/ss_100C_1v60: 196 pins over; worst wire3342/A 0.7095 ns (at most 0.5)
    port_skew/func/ss_100C_1v60/clk pass 0.31453 ns (at most 0.5), u_lane1/out_q[5]$_DFF_PN0_/CLK at 4.916, mean 4.602
    fail pending/*: nothing fails under the pending row grouper:clocks:*: remove the row
    SIGNOFF FAIL grouper (not signed off): 27 passed; failed: clocks, record; open: electrical

The clocks class has no miss left. Sign-off reads FAIL only because the pending row for clocks has nothing under it
and on ``record``, whose figures are ``route-7``'s.

=========================================  ====================  ====================
Figure (sign-off, extracted)               route-7               route-6b
=========================================  ====================  ====================
setup slack at ss, func                    +1.390 ns             +1.469 ns
hold slack at ss / ff                      +0.336 / +0.037 ns    +0.347 / +0.031 ns
port registers from the mean (limit 0.5)   0.505 ns, 1 over      0.315 ns, none over
clock-pin slew at typical (limit 150 ps)   147 ps                143 ps
pins over the 0.5 ns slew limit at ss      359 (worst 0.719 ns)  196 (worst 0.710 ns)
static IR drop, worse rail                 0.76%                 0.76%
power on the workload (estimate)           134.4 mW              134.4 mW
placed cells                               68,955                68,983
DRC, LVS, antenna                          clean                 clean
=========================================  ====================  ====================

The remaining slew misses include the long repeater nets driven by buf_16 (``wire3342``), which sizing cannot
mend, and nets whose drivers the repair replaced by another function. Hold at ff is +0.031 ns, just over the
0.03 ns that the ECO needs. Our own checks and the ECO were not run on this database, and no clean ``make signoff``
of the committed flow exists yet.
