ECO on the frozen route-6 and route-7 database
==============================================

``make kit-update-check``, ``make eco-views`` and ``make eco-signoff`` in ``route-6``'s build (commit 95a9505, whose
ECO, kit-update and frozen flow files are those of c570023), 8 threads. Its frozen ``6_final.odb`` has the same
checksum as ``route-7``'s. The ECO stage took 80 minutes, 40 of them in detailed routing of the touched nets and 25
in two antenna rounds::

    figures after replacement, updated kit, extracted (1.1 min):
      slow setup WNS 0.929 ns, hold WNS 0.347 ns
      fast setup WNS 4.538 ns, hold WNS 0.040 ns
      slew violations 1584, capacitance violations 0
    eco: 1396 cells new, resized or moved, 3895 nets to route again (3.8 min)
    figures after the ECO, updated kit, extracted (80.3 min):
      slow setup WNS 0.906 ns, hold WNS 0.347 ns
      fast setup WNS 4.542 ns, hold WNS 0.044 ns
      slew violations 482, capacitance violations 0
    antenna nets left: 0
    counted changes 1329 of 68964 frozen instances, 1.93% against a limit of 4%
    SIGNOFF OPEN grouper-eco (not signed off): 28 passed; open: clocks, electrical

Sign-off on ``signoff/grouper_eco.toml`` passed slack, frozen, goals, antenna, DRC, LVS and IR among its 28 checks.
Electrical and clocks stay open. The port-register window is met on the updated kit (0.439 ns), because the mean
arrival moved later with the added wire capacitance.

=====================================  ====================  ====================
Figure                                 route-7 (frozen)      eco-4
=====================================  ====================  ====================
banned cells                           93                    0
counted changes (limit 4%)             reference             1,329 of 68,964 (1.93%)
hold buffers, share of cell area       2.26%                 2.23%
setup slack at ss, func                +1.390 ns             +0.905 ns
hold slack at ff                       +0.037 ns             +0.041 ns
pins over the 0.5 ns slew limit, ss    359                   482 (worst 0.987 ns)
pins over the 0.5 ns slew limit, tt    0                     4
clock-pin slew at typical              147 ps                160 ps, 1 pin over
port registers from the mean at ss     0.505 ns              0.439 ns
static IR drop, worse rail             0.76%                 0.77%
power on the workload (estimate)       134.4 mW              135.7 mW
cell area                              548,431 um2           556,042 um2
DRC, LVS, antenna                      clean                 clean
=====================================  ====================  ====================

The changes are counted against the frozen database by ``make eco-changes``: 93 banned cells removed and 186 cells
added in their place are exempt, 400 other added cells and 929 resized cells count.
