Repair margins at placement (failed)
====================================

The whole flow from synthesis with ``SLEW_MARGIN = 30`` and ``CAP_MARGIN = 20``, 8 threads, stopped in global
routing. The margins were meant to cover the slew misses that sign-off found after ``route-1`` (2,624 pins over 0.5 ns
at ss).

What happened
-------------

Repair at placement took 712 s and strung buffers in series on single nets. One path in the packet decoder ran
through about 50 ``buf_1`` cells, each 0.15 to 0.17 ns, and missed setup by 2.06 ns after the clock tree::

    1    0.003    0.048    0.156   13.148 v u_packet_decoder/wire1581/X (sky130_fd_sc_hd__buf_1)
    1    0.003    0.057    0.164   13.312 v u_packet_decoder/wire1580/X (sky130_fd_sc_hd__buf_1)
    ...
    1    0.009    0.069    0.256   16.928 v u_packet_decoder/wire1558/X (sky130_fd_sc_hd__buf_2)
                                    -1.193   slack (VIOLATED)

Repair after the tree brought it to -1.0 ns and gave up (RSZ-0062). Global routing then stopped during its own repair::

    [ERROR GRT-0183] Net clknet_0_u_packet_decoder\/buffer_clock[8]: heap underflow during 3D maze routing.

Diagnosis and fix
-----------------

The margins make repair at placement chase a slew that Steiner estimates cannot show for long nets, and the buffer
chains it leaves cost far more delay than the slew they save. We dropped both margins. The slew misses of
``route-1`` are repaired instead after routing, against the extracted wires (``flow/routed_repair.tcl``). The
router's heap underflow came on a clock net that carried the tree's non-default rule, so ``flow/route_setup.tcl`` now
takes those rules off before global routing.

==================================  ==================  ==========================
Figure                              margins 30 / 20     no margins (next run)
==================================  ==================  ==========================
repair at placement                 712 s               611 s
buffers inserted at placement       not recorded        4,569
worst setup after the tree, ss      -1.003 ns           +0.77 ns
global routing                      GRT-0183            see ``route-2``
==================================  ==================  ==========================
