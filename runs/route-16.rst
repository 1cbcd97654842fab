Frozen flow of bc91aef from an empty build
==========================================

``make views`` from an empty ``build/`` at bc91aef, whose flow is that of ``route-15`` (6004836) with comments
changed in the routing hooks, every stage at the Makefile's 8 threads. Then, with the commands that ``make signoff``
runs, ``signoff run signoff/grouper.toml --record`` and ``make -k own-checks`` on the routed database, and
``make kit-update-check``. This is the frozen database on which the ECO stage stopped with DRT-1231 when
``make signoff`` ran from a clean checkout of bc91aef; ``eco-10`` is its ECO after the fix.

Build
-----

Synthesis gave 58,321 cells, as in ``route-15``. Global routing ended as in ``route-15``: seven clock nets over
0.45 ns on their global routes (worst 0.553 ns), seven detour buffers, and no overflow after the full global route
that follows them. The build took about 2 h 45 min up to the views.

Sign-off
--------

::

    FAIL  clocks       port_skew/func/ss_100C_1v60/clk: 0.79355 ns (at most 0.5), u_lane3/out_i[6]$_DFF_PN0_/CLK
                       at 4.169, mean 4.962; 26 of 588 port registers over
    FAIL  electrical   slew/func/ss_100C_1v60: 15 pins over; worst port_late_59/A 0.5682 ns (at most 0.5)
                       (and the same pins in the shift mode)
    SIGNOFF OPEN grouper (not signed off): 27 passed; open: clocks, electrical

The 15 slow pins at ss are six late-port clock buffers (0.559 to 0.568 ns), the clock detour buffer
``clock_detour_610416`` (0.539 ns), two clock wire buffers (0.519 and 0.525 ns), and the SRAM pin buffer
``u_eq_bank1/sram_pin_buffer_2786392`` with five antenna diodes on its net (0.501 to 0.502 ns). The pending rows of
``grouper`` name these items.

=====================================  =================  =================
figure                                 ``route-15``       ``route-16``
=====================================  =================  =================
setup at ss                            +0.669 ns          +0.686 ns
hold at ss, tt, ff                     +0.335, +0.046,    +0.336, +0.047,
                                       +0.0085 ns         +0.0089 ns
clock-pin slew at tt                   146.5 ps           146.4 ps
port registers at ss, tt               0.794, 0.479 ns    0.794, 0.479 ns
pins over the slew limit at ss         22                 15
cell area                              576,609 um2        576,580 um2
placed cells                           71,823             71,823
IR drop, worst rail                    0.78%              0.78%
power on the workload (an estimate)    137.8 mW           137.8 mW
=====================================  =================  =================

Die, core and starting utilization are those of ``route-15`` (6,111,979 um2, within the goal). The two runs differ
in the routed repair's result: ``route-16`` has no signal net over the slew limit, where ``route-15`` had two whose
drivers were at their largest size. ``route-15`` placed at 4 threads and ``route-16`` at 8; which step first differs
was not traced.

Own checks
----------

``make -k own-checks`` on ``route-16``'s routed database passed: the floorplan rules (outline setting, aspect ratio,
die margin, macro orientation, spacing and pin channels), 4,332 scan flops on 16 chains, hold buffers 2.43% of the
cell area (2,237 buffers), every banned instance in the replacement table, scan shift through all 16 chains, four-state
reset simulation (2,053 of 2,053 beats at unity) and reset edges; each of their bad cases failed as it must.
``make kit-update-check`` passed and failed its bad case on every expected rule.
