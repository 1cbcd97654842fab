Routed repair with the antenna and shared-leaf fixes (trial on route-9's database)
==================================================================================

The routed repair of commit 7acd49b, run by the flow's own steps (repair, finish, GDS, ``signoff run``) on the routed
database of ``route-9`` in a side build, 8 threads. Not a clean ``make signoff``; our own checks and the ECO were not
run on it. The repair printed::

    port balance: 1 registers of clknet_3_2__leaf_u_pilot_tracker\/filter_clock (+0.594 ns) moved onto clknet_0_u_pilot_tracker\/filter_clock
    port balance: 3 late groups on shared leaves moved up
    antenna nets routed again: u_coefficient_generator/_0037_

Sign-off: antenna passes, clocks has no miss (port window 0.309 ns, clock-pin slew 141 ps; FAIL read only on the
stale pending row for clocks and on ``record``), electrical open with 80 pins over 0.5 ns at ss (worst
``clock_wire_67421/A`` 0.968 ns on ``clknet_2_3_0_clk``) and 3 at tt. Setup +0.376 ns at ss, hold +0.307 / +0.045 /
+0.039 ns at ss / tt / ff, DRC and LVS clean, 68,781 cells, 561,448 um2, IR 0.77%, power 135.5 mW (estimate).

The 12 slew-miss nets left: ``clknet_2_3_0_clk`` round ``u_coef_bank0`` (0.97 ns), four more clock nets of 463 to
1,159 um (0.52 to 0.58 ns), ``scan_out[9]`` (0.56 ns) and six short nets within 0.05 ns of the limit.
