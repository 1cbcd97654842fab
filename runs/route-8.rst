Frozen design from a clean checkout of 41e7d58
==============================================

``make signoff`` from a clean checkout of commit 41e7d58, with ``build/`` empty, 8 threads. The commit carries the
routed repair of 4a164a9 (drivers sized from the extracted slews before hold repair, the port balance judged leaf by
leaf) and the shared clock-net walk of b1ba226. Its final database has the same checksum as that of the
``route-6b`` trial, which ran the same repair on ``route-6``'s routed database at 4 threads, so ``route-6b``'s figures
are this run's. The routed repair printed::

    slow nets on the extracted wires: 1317, 375 drivers resized, 286 left
    port balance round 1: mean 4.561 ns, 141 groups from -0.223 to +0.507 ns (fast -0.108 to +0.177), 4 moved
    port balance: 0 buffers inserted, 0 buffers copied for late groups, 4 leaf buffers moved up

and sign-off::

    fail slew/func/ss_100C_1v60: 196 pins over; worst wire3342/A 0.7095 ns (at most 0.5), u_packet_decoder/_1887_/A2 0.7033 ns (at most 0.5)
    fail pending/*: nothing fails under the pending row grouper:clocks:*: remove the row
    SIGNOFF FAIL grouper (not signed off): 27 passed; failed: clocks; open: electrical

The clocks class has no miss. Sign-off reads FAIL only because the pending row for clocks has nothing under it; the
row is removed after this run.

=========================================  ==========================================
Figure (sign-off, extracted)               route-8
=========================================  ==========================================
setup slack at ss, func / shift            +1.469 ns / +8.035 ns
hold slack at ss / tt / ff                 +0.347 / +0.118 / +0.031 ns
port registers from the mean (limit 0.5)   0.315 ns at ss, none over
clock-pin slew at typical (limit 150 ps)   143 ps
pins over the 0.5 ns slew limit at ss      196 (worst 0.710 ns)
static IR drop, worse rail                 0.76% (13.7 mV)
power on the workload (estimate)           134.4 mW, 18.5 mW of it in the clock tree
placed cells, cell area                    68,983, 550,349 um2
wire length                                3,558,240 um
DRC, LVS, antenna, routing                 clean
=========================================  ==========================================

Our own checks passed on the final database: floorplan rules, hold buffers 2.26% of cell area, 93 banned cells all
in the replacement table, 16 of 16 chains shift, and the four-state reset simulation.

Electrical
----------

The 196 pins lie on 52 nets; the SRAM address pins that the list also shows are judged against their own limit and
pass. The nets were read on the final database with sign-off's extraction at ss (routed length from the DEF,
resistance and capacitance from the SPEF):

* 30 nets of 430 to 890 um between their pins, driven by buf_16, buf_12, buf_8 or clkbuf_8 repeaters, with 1.3 to
  2.2 kohm and 160 to 260 fF. ``net3326`` (worst, 0.710 ns) runs from below ``u_eq_bank0``'s SRAM round its west
  side to above it: 1,250 um of met1 and met2 for 528 um between its pins.
* 7 clock nets: three wires of 607 to 787 um between the two buffers of a leaf split in the pilot tracker (0.52 to
  0.69 ns), and four tree nets of the register tree (0.52 to 0.54 ns).
* 15 short nets (18 to 360 um) behind complex gates at their largest size, whose inputs come slow.

The extraction at ss gives met1 and met2 1.666 ohm/um, met3 and met4 0.231 ohm/um, against the platform's 0.893 and
0.157 in the layer RC that every estimate of the flow uses. The platform's values lie near the fast corner's
extraction (0.937 and 0.126). So each estimate before extraction read the long nets' wire delay at about half at
the slow corner, which is where the slew limit is judged. ``route-9`` takes the fitted layer RC of each corner into
the whole flow.
