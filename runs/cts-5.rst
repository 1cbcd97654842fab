Clock leaves split by distance
=============================

The clock-tree stage with ``flow/clock_leaves.tcl`` ahead of the balance, on a placement rebuilt from synthesis with
the committed flow (no repair margins, hold margin 0.1 ns), 8 threads, 5 minutes. Figures use placement parasitics.

Cause
-----

After ``route-1``, 78 register clock pins were over the 150 ps clock-slew limit at the typical corner (worst 564 ps at
``u_pilot_tracker/transport_tone[8]``), and one port register (``u_phase_table/bypass_data[1]``) arrived 0.636 ns
from the mean. The same tree, built again on the new placement, showed why. Leaf nets of the tree builder spanned
up to 1 mm::

    Net clock_balance_net_9236440            (clkbuf_8 at 385, 1337)
     Wire capacitance: 0.213
     u_eq_bank0/u_sram/clk0 input (sky130_sram_2kbyte_1rw1r_32x512_8) 0.007 (61, 1180)
     u_eq_bank1/u_sram/clk1 input (sky130_sram_2kbyte_1rw1r_32x512_8) 0.007 (715, 1760)

    Net clock_balance_net_4906007            (clkbuf_4 at 544, 325)
     u_lane2/u_multiplier/one[1][3]$_DFF_P_/CLK (643, 556)
     u_phase_table/bypass_data[1]$_DFF_P_/CLK (203, 102)

The balance buffers kept those leaves whole, so 117 clock pins had more than 0.2 ns of slew at ss, the worst 0.80 ns.

Fix
---

Before the balance, the sinks of every leaf net are grouped by 80 um tiles. A group with no sink within 80 um of the
leaf driver gets a ``clkbuf_16`` beside the driver, for the long wire, and a buffer sized for its load at its centre.
The balance then sizes its buffers for more of a leaf's spread (``clkbuf_8`` from four loads, ``clkbuf_16`` from
eleven). The log::

    leaf split: 52 leaf nets split with 202 clock buffers
    balance round 1: 561 groups from 3.395 to 6.071 ns, target 6.071 ns, buffer delay 0.250 ns, 560 early
    balance round 7: 561 groups from 5.959 to 6.174 ns, target 6.071 ns, buffer delay 0.189 ns, 0 early
    balance: 2816 buffers inserted
    [INFO RSZ-0032] Inserted 1065 hold buffers.

Results
-------

=====================================  ==================  ==================
Figure                                 without split       cts-5
=====================================  ==================  ==================
clock pins over 0.2 ns of slew, ss     117                 0
worst clock-pin slew, ss               0.80 ns             0.176 ns
balance buffers                        1,186               2,816
hold buffers                           771                 1,065
hold share (``make hold-share``)       not measured        1.53%
setup WNS, ss                          +0.77 ns            +0.433 ns
hold WNS, slow and fast                not measured        +0.016 ns
=====================================  ==================  ==================

Still open
----------

* The split leaves arrive later, so the balance target moved from 5.56 to 6.07 ns and the balance buffers more than
  doubled. They cost clock power and some of the setup slack.
* Slew at the typical corner, which sign-off judges, was not measured here.
