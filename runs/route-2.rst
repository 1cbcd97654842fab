Second routed pass, with repair on the routed design
====================================================

``make finish`` from synthesis with the committed flow: the tree of ``cts-5``, global and detailed routing (clock nets
without the tree's non-default rules), then the new repair stage (``flow/routed_repair.tcl``), filler cells, the final
report and the GDS merge. 8 threads. Then the whole ``signoff run`` and our own checks on ``6_final.odb``.

Stage times: synthesis 40 s, placement 15 min, clock tree 5 min, global routing 11 min, detailed routing 41 min, repair
on the routed design 17 min, finish and GDS 4 min.

Routing
-------

Global routing used 21.5% of the capacity with no overflow on any layer. Its repair fixed 1,948 slew and 22
capacitance violations (562 buffers, 1,857 resized) and added 209 hold buffers. Detailed routing ended with 0
violations, and its antenna rounds left none.

Repair on the routed design
---------------------------

The stage reads the routed wires with the kit's max and min extraction rules, in a process of its own, since OpenRCX
leaves wires that the detailed router then rejects (DRT-1010, seen on a trial block). The extracted design before
repair::

    worst slack max 0.30
    worst slack min 0.00
    slew violations: 2748

The resizer stalls on extracted nets (seen on a trial block), so repair runs on the global-route estimate, which saw
only 185 of the nets::

    [INFO RSZ-0034] Found 185 slew violations.
    [INFO RSZ-0038] Inserted 54 buffers in 179 nets.
    [INFO RSZ-0032] Inserted 101 hold buffers.
    routed repair: 274 cells new, resized or moved, 650 nets to route again

The first attempt stopped in the final report (``PSM-0069``, two cells with no supply). Repair had used
``probec_p_8``, whose supply pin is on met5, as a buffer, because the filler step does not apply the platform's list
of unused cells. The stage now applies it, and the second attempt ran through.

Sign-off
--------

``signoff run signoff/grouper.toml`` on the result: SIGNOFF FAIL, 26 checks passed (drc, lvs, routing, antenna, ir,
power, corners, parasitics, equiv, rtl, gatesim, coverage, mutants, crossings among them), failed: slack (only because
the pending row for hold no longer fails), open: clocks, electrical, record.

=====================================  ===================  ====================
Figure                                 route-1              route-2
=====================================  ===================  ====================
setup WNS, ss (func)                   met                  +0.296 ns
hold WNS, ff                           -0.025 ns            +0.014 ns
clock-pin slew, typical                564 ps, 78 pins      114 ps, none over
port registers off the mean, ss        0.636 ns             0.615 ns, 13 of 583
pins over the 0.5 ns slew limit, ss    2,624                2,079
pins over capacitance, ss              7                    3
DRC, LVS                               clean                clean
static IR drop                         not recorded         0.82% (14.8 mV)
power, workload                        not recorded         147.6 mW (estimate)
cell area                              not recorded         563,961 um2
=====================================  ===================  ====================

Power and every path through the SRAMs rest on their typical-only Liberty and are estimates.

What is left
------------

* Slew. 1,579 of the 1,947 pins over the limit (antenna diodes aside) lie within 10% of it, where the global-route
  estimate and the extracted wires part. The worst, up to 2.13 ns, are nets into the SRAMs' address and data pins
  that carry up to 38 antenna diodes from the route stage's repair, which the resizer did not buffer.
* Capacitance. Three SRAM read-data pins (``dout1``) drive up to 31.0 fF against their 27.56 fF limit.
* Port skew. One leaf group of ``u_lane0`` output registers arrives 0.615 ns after the mean, behind eleven
  ``clkbuf_4`` balance buffers that each came out about 0.23 ns routed against 0.19 ns estimated.
* The route stage's hold repair took 300 ``dlygate4sd3`` delay cells, which the kit update bans.

Own checks on ``6_final.odb``: scan shift passed on all 16 chains (4,241 flops), the four-state reset simulation
passed, hold buffers are 2.05% of the cell area, and 405 banned instances (300 ``dlygate4sd3``, 97 ``o221ai``, 5
``o2111ai``, 3 ``a2111oi``) all map through the replacement table. The floorplan check passed every rule, and reported
the routed utilization of 49.6% without a verdict, because the plan's 46% is a starting figure that it judges after
global placement.
