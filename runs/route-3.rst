Third routed pass: repair on the routed design with a margin
============================================================

The repair stage of commit 22b09e6 (``flow/routed_repair.tcl``) on the detailed-routed database of ``route-2``, whose
route stage is that of commit 40e3318, then filler cells, the final report and the GDS merge, 8 threads. The whole
``signoff run`` with ``--record`` followed, which wrote ``runs/signoff.csv``. The route stage of later commits also
bars delay cells from its hold repair, and no run has used it yet.

Failed attempt
--------------

A first version took the antenna diodes off every net that the extracted wires showed over the slew limit (1,519
diodes on 539 nets) and repaired with a 20% margin. It changed 5,291 cells and sent 12,205 nets back to the router,
which started from 42,588 violations and needed 35 minutes to reach none. The antenna repair after it then crashed::

    [INFO GRT-0012] Found 74 antenna violations.
    Signal 11 received

No database was written, so the stage now writes one before its antenna repair, keeps the diodes and aims 10% below
the limit.

Repair
------

::

    port registers: mean arrival 6.104 ns, 1 more than 0.35 ns late, 3 balance buffers removed
    [INFO RSZ-0034] Found 2051 slew violations.
    [INFO RSZ-0039] Resized 1882 instances.
    [INFO RSZ-0038] Inserted 216 buffers in 345 nets.
    [INFO RSZ-0032] Inserted 102 hold buffers.
    routed repair: 2220 cells new, resized or moved, 5860 nets to route again

The router started from 25,252 violations and ended with none. Three antenna rounds followed, and sign-off's antenna
check passed. The stage took 32 minutes.

Sign-off
--------

SIGNOFF FAIL, 27 checks passed (slack, drc, lvs, routing, antenna, ir, power, equiv, rtl, gatesim, coverage, mutants,
crossings among them), open: clocks and electrical, failed: record, only because the pending row for the missing
record no longer applies.

=====================================  ====================  ====================
Figure                                 route-2               route-3
=====================================  ====================  ====================
setup WNS, ss (func)                   +0.296 ns             +0.276 ns
hold WNS, ss / ff                      +0.337 / +0.014 ns    +0.326 / +0.029 ns
pins over the 0.5 ns slew limit, ss    2,079                 719
worst slew, ss                         2.13 ns               2.12 ns
pins over capacitance, ss              3                     1 (28.6 of 27.56 fF)
port registers off the mean, ss        0.615 ns, 13 of 583   0.630 ns, 12 of 583
clock-pin slew, typical                114 ps                113 ps
static IR drop                         0.82%                 0.82% (14.8 mV)
power, workload (estimate)             147.6 mW              147.8 mW
cell area                              563,961 um2           575,361 um2
DRC, LVS                               clean                 clean
=====================================  ====================  ====================

Own checks on the result: scan shift passed on all 16 chains (4,241 flops), the reset simulation passed, hold buffers
are 2.00% of the cell area, and 405 banned instances (300 ``dlygate4sd3``, 97 ``o221ai``, 5 ``o2111ai``, 3
``a2111oi``) all map through the replacement table. The floorplan check passed every rule and reported 49.8%
utilization for the routed database.

Still open
----------

* The worst slew misses are the SRAM address and data nets with up to 38 antenna diodes, which the resizer does not
  buffer. Taking the diodes off crashed the antenna repair (above).
* The port-register pass removed three balance buffers from one chain, yet ``u_lane0/out_q[7]`` is still 0.630 ns
  late at sign-off. The pass found only one group more than 0.35 ns late, so it does not pick the same port registers
  as sign-off does. This was not investigated further.
* The setup margin fell from +0.296 to +0.276 ns, still above the 0.25 ns that the plan keeps for the ECO.

Worst paths
-----------

Setup, func, ss (sign-off's report, clock buffers left out). The phase table's port-0 read leaves the macro at the
falling edge and crosses 17 repeaters to its capture register, which the placer put far from the data pins, against
the plan's rule that each read port's capture register sits beside them::

    Startpoint: u_phase_table/u_sram (falling edge-triggered flip-flop clocked by clk)
    Endpoint: u_phase_table/port0_read_data[4]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
       12.7943 v u_phase_table/u_sram/clk0 (sky130_sram_1kbyte_1rw1r_32x256_8)
       13.1776 v u_phase_table/u_sram/dout0[4] (sky130_sram_1kbyte_1rw1r_32x256_8)
       13.4341 v u_phase_table/wire3434/X (sky130_fd_sc_hd__buf_2)
       ...      (15 more buffers)
       17.3801 v u_phase_table/port0_read_data[4]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
       17.6566   data required time
        0.2764   slack (MET)

Hold, func, ff: a scan connection between lane 3 registers, padded with three hold buffers::

    Startpoint: u_lane3/out_i[0]$_DFF_PN0_
    Endpoint: u_lane3/u_multiplier/sum[0][2]$_DFF_P_
        2.0244 ^ u_lane3/out_i[0]$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
        2.2243 ^ u_lane3/out_i[0]$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
        2.3942 ^ u_lane3/u_multiplier/sum[0][2]$_DFF_P_/SCD (sky130_fd_sc_hd__sdfxtp_1)
        2.3649   data required time
        0.0293   slack (MET)

The paths rest on the SRAMs' typical-only Liberty where they touch a macro and are estimates there.
