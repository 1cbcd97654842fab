Frozen design from a clean checkout of c570023
==============================================

``make signoff`` from a clean checkout of commit c570023, with ``build/`` empty, 8 threads. The commit carries
``route-6``'s flow: the trials of ``route-6a`` were taken out again. The run built the routed database byte for byte
as ``route-6``'s restart did (the same checksum of ``5_route.odb`` and ``6_final.odb``), so ``route-6``'s figures are
this run's::

    port balance round 1: mean 4.592 ns, 125 groups from -0.242 to +0.241 ns (fast -0.116 to +0.096), 0 moved
    routed repair: 1978 cells new, resized or moved, 5490 nets to route again
    OPEN  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 359 pins over; worst u_coefficient_generator/u_real_gain_tree/_2484_/A 0.7185 ns (at most 0.5)
    OPEN  clocks       15 of 16 items passed
            fail port_skew/func/ss_100C_1v60/clk: 0.50476 ns (at most 0.5), u_lane1/out_q[5]$_DFF_PN0_/CLK at 5.107, mean 4.602; 1 of 584 port registers over

================================================  ==========================================
Figure (sign-off, extracted)                      route-7
================================================  ==========================================
setup slack at ss, func / shift                   +1.390 ns / +8.057 ns
hold slack at ss / tt / ff                        +0.336 / +0.136 / +0.037 ns
port registers from the mean (limit 0.5)          0.505 ns at ss, 1 of 584 over
clock-pin slew at typical (limit 150 ps)          147 ps
pins over the 0.5 ns slew limit at ss             359 on 109 nets (worst 0.719 ns)
static IR drop, worse rail                        0.76% (13.7 mV, VSS)
power on the workload (estimate)                  134.4 mW, 18.5 mW of it in the clock tree
placed cells, cell area                           68,955, 548,431 um2
wire length                                       3,562,503 um
DRC, LVS, antenna, routing                        clean
================================================  ==========================================

The two open classes and their causes are in ``route-6.rst``, and the trials on them in ``route-6a.rst``.

The ECO stage of this run had not finished when the record was written. ``eco-4.rst`` gives the ECO on the same
frozen database, built in ``route-6``'s build of the same flow.
