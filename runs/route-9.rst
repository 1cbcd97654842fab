Layer RC fitted to the extraction, from a clean checkout of 66c931b
===================================================================

``make signoff`` from a clean checkout of commit 66c931b, with ``build/`` empty, 8 threads. Two changes against
``route-8``:

* Every estimate before extraction uses ``flow/layer_rc.tcl``, which ``scripts/fit_layer_rc.py`` fits by least
  squares to the extraction of ``route-6``'s routed database at each corner. At the slow corner met1 and met2 have
  1.666 ohm/um there, against the platform's 0.893, met3 and met4 0.231 against 0.157, and the capacitance of met2
  and met4 is 21 to 24% higher. The fit misses the extracted resistance of the median net over 300 um by 0.1% and
  its capacitance by 7.5%. The kit update scales the new file's met1 to met3 capacitance for the ECO.
* The leaf split puts clkbuf_16 repeaters on a wire between its two buffers longer than 350 um (15 repeaters).

Sign-off::

    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: u_coefficient_generator/_0037_ on met1 at u_coefficient_generator/equalizer_word[29]$_DFF_P_/D (ratio 531.65, at most 400.00)
    OPEN  electrical   15 of 19 items passed
            fail slew/func/ss_100C_1v60: 83 pins over; worst clock_wire_67421/A 0.9671 ns (at most 0.5), u_pilot_tracker/u_transport_tone_gate/u_gate/CLK 0.9653 ns (at most 0.5)
            fail slew/func/tt_025C_1v80: 3 pins over; worst clock_wire_67421/A 0.6428 ns (at most 0.5)
    OPEN  clocks       15 of 16 items passed
            fail port_skew/func/ss_100C_1v60/clk: 0.60159 ns (at most 0.5), u_pilot_tracker/theta_partial[3]$_DFF_P_/CLK at 5.288, mean 4.687; 1 of 584 port registers over
    SIGNOFF FAIL grouper (not signed off): 26 passed; failed: antenna; open: clocks, electrical

=========================================  ====================  ====================
Figure (sign-off, extracted)               route-8               route-9
=========================================  ====================  ====================
setup slack at ss, func / shift            +1.469 / +8.035 ns    +0.371 / +8.055 ns
hold slack at ss / tt / ff                 +0.347 / +0.118 /     +0.310 / +0.046 /
                                           +0.031 ns             +0.040 ns
port registers from the mean (limit 0.5)   0.315 ns              0.602 ns, 1 of 584 over
clock-pin slew at typical (limit 150 ps)   143 ps                141 ps
pins over the 0.5 ns slew limit at ss      196 on 52 nets        83 on 13 nets
                                           (worst 0.710 ns)      (worst 0.967 ns)
pins over the slew limit at tt             none                  3
antenna                                    clean                 1 net (ratio 531.65 of 400)
static IR drop, worse rail                 0.76%                 0.77% (13.8 mV)
power on the workload (estimate)           134.4 mW              135.5 mW, clock 18.9 mW
hold buffers (own check)                   2.26% of cell area    1.80%
placed cells, cell area                    68,983, 550,349 um2   68,753, 561,311 um2
DRC, LVS, routing                          clean                 clean
=========================================  ====================  ====================

Our own checks passed: floorplan rules, hold buffers 1.80%, banned cells all in the replacement table, 16 of 16
chains shift, and the four-state reset simulation.

What the fitted layer RC did
----------------------------

Before the routed repair the extraction read 710 slew misses, against 1,914 in ``route-8``, and 872 nets near the
limit, against 1,317. After it, the misses lie on 13 nets, against 52. All 30 long repeater nets of ``route-8`` and
all but seven of its short nets are gone. What is left, read as in ``route-8.rst``:

* ``clknet_2_3_0_clk`` (worst, 0.967 ns at ss and 0.643 ns at tt): the tree builder's buffer stands below
  ``u_coef_bank0``'s SRAM and its three sinks above it. The route runs round the macro's west side by way of
  x = 855 um, 1.63 kohm and 419 fF. Its wire is 0.40 ns at ss and the buffer behind it 0.69 ns more, so the clock
  gate and registers behind this net are about 0.6 ns late. The late port register (``theta_partial[3]``, 0.602 ns
  past the mean) and the worst setup path, into the clock gate of the page control, sit behind it.
* Four more clock nets of 463 to 1,159 um (0.52 to 0.58 ns), one of them a leaf-split wire.
* ``scan_out[9]`` (0.56 ns), a buf_16 repeater 517 um from its port.
* Seven short nets within 0.05 ns of the limit.

The clock-wire split of the tree stage measures its wires by Manhattan distance, and the tree builder places its
buffers without regard to the macros, so a net whose pins lie on two sides of an SRAM is read at half its routed
length or less. The antenna net is one that three rounds of diode repair left at ratio 531.65, where the routed
repair stops without routing it again as the ECO does.
