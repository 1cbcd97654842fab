ECO on route-8's frozen database
================================

The ECO stage of ``route-8``'s ``make signoff`` (commit 41e7d58, clean checkout, 8 threads), on the frozen
``6_final.odb`` of that run. The ECO, the kit update and its layer RC are those before the fitted layer RC (the
platform's layer RC with met1 to met3 capacitance x 1.15). It took 79 minutes::

    figures after replacement, updated kit, extracted (1.2 min):
      slow setup WNS 1.133 ns, hold WNS 0.347 ns
      fast setup WNS 4.564 ns, hold WNS 0.021 ns
      slew violations 654, capacitance violations 0
    eco: 1123 cells new, resized or moved, 3155 nets to route again (4.3 min)
    figures after the ECO, updated kit, extracted (79.3 min):
      slow setup WNS 1.161 ns, hold WNS 0.385 ns
      fast setup WNS 4.564 ns, hold WNS 0.054 ns
      slew violations 388, capacitance violations 0
    antenna nets left: 0
    counted changes 1000 of 68992 frozen instances, 1.45% against a limit of 4%
    fail slew/func/ss_100C_1v60: 389 pins over; worst u_pilot_tracker/u_product_tree/_5736_/B 0.9072 ns (at most 0.5)
    fail slew/func/tt_025C_1v80: 4 pins over; worst u_pilot_tracker/u_product_tree/_5736_/B 0.5236 ns (at most 0.5)
    fail pending/*: nothing fails under the pending row grouper-eco:clocks:*: remove the row
    SIGNOFF FAIL grouper-eco (not signed off): 28 passed; failed: clocks; open: electrical

The clocks class has no miss on the updated kit: the port window is 0.298 ns and the clock-pin slew 147 ps. Sign-off
reads FAIL only on the pending row for clocks, which has nothing under it.

=====================================  ====================  ====================
Figure                                 route-8 (frozen)      eco-5
=====================================  ====================  ====================
banned cells                           93                    0
counted changes (limit 4%)             reference             1,000 of 68,992 (1.45%)
hold buffers, share of cell area       2.26%                 2.24%
setup slack at ss, func                +1.469 ns             +1.160 ns
hold slack at ss / tt / ff             +0.347 / +0.118 /     +0.385 / +0.124 /
                                       +0.031 ns             +0.052 ns
pins over the 0.5 ns slew limit, ss    196                   389 (worst 0.907 ns)
pins over the 0.5 ns slew limit, tt    0                     4
clock-pin slew at typical              143 ps                147 ps
port registers from the mean at ss     0.315 ns              0.298 ns
static IR drop, worse rail             0.76%                 0.77% (13.9 mV)
power on the workload (estimate)       134.4 mW              135.7 mW, clock 19.0 mW
placed cells, cell area                68,983, 550,349 um2   69,395, 556,529 um2
DRC, LVS, antenna                      clean                 clean
=====================================  ====================  ====================

The changes are counted against the frozen database by ``make eco-changes``: 93 banned cells removed and 186 cells
added in their place are exempt, 319 other added cells and 681 resized cells count. The ECO's check on a copy with 5%
of the cells removed failed, as it must.

The ECO repairs slew on placement estimates, which read the long nets' wires at about half their extracted delay
at the slow corner (``route-8.rst``), so the updated kit's 15% more met1 to met3 capacitance left 389 pins over.
