ECO on route-16's frozen database
=================================

``make eco`` in ``route-16``'s build, 8 threads, at f7d2ca5, after ``make kit-update-check`` passed; then
``make eco-views`` and ``make eco-signoff ECO_RECORD=--record`` in the same build.

The stop at bc91aef
-------------------

The same stage at bc91aef, on the same frozen database, stopped in its detailed routing::

    [ERROR DRT-1231] Pin u_link_interface/u_transmit_fifo/read_pointer_seen\[1\]$_DFF_PN0_/RESET_B does not have access point

The first pass had ended with 10,872 violations, and the error came in the second. The register, its neighbours and
its reset net (``u_link_interface/u_transmit_fifo/net2236``) were as frozen, and the net kept its frozen wire. The
pin's preferred access points lie at x = 927.97 um (li1), 928.05 um (met1) and 931.41 um (li1). The frozen wire
reached the pin at 928.05 um from met2, and also through an li1 to met1 via at (931.5, 1926.61) um. The global
routing cells are 6.9 um wide from x = 0, so 931.5 um is a cell edge. A routing window that starts on that edge holds
the via, which takes the pin into the window, and none of the access points.

f7d2ca5 routes such nets again (``flow/frozen_contacts.tcl``). A net is listed when its kept wire touches one of its
pins on a cell edge at a point that is not a preferred access point. On this database, before the final global route::

    eco: 931 cells new, resized or moved, 2579 nets to route again (3.6 min)
    frozen wires touching a pin on a cell edge, routed again: 414 (4.0 min)

The reset net above is one of the 414. A touch inside a cell that holds none of the pin's preferred access points is
kept; 8,524 nets have one. The test cannot tell whether those touches lie on one of the router's other access points,
which Tcl cannot read from the database.

The ECO
-------

Detailed routing ran 43 passes (24,173 violations after the first, 81 after the 13th, 0 after the 43rd) and took
about 100 minutes. One round of antenna repair on 26 nets left none. The stage took 110.7 minutes, against 69.6 in
``eco-9``. The ECO's own figures, from its log::

    figures after driver sizing, extracted and estimated (3.4 min):
      slow setup WNS 0.174 ns, hold WNS 0.363 ns
      fast setup WNS 4.488 ns, hold WNS 0.005 ns
      slew violations 42, capacitance violations 0
    figures after the ECO, updated kit, extracted (110.6 min):
      slow setup WNS -0.196 ns, hold WNS 0.119 ns
      fast setup WNS 4.355 ns, hold WNS -0.062 ns
      setup TNS -0.992 ns, hold TNS -2.056 ns
      slew violations 70, capacitance violations 0

Driver sizing on the extracted wires resized 103 drivers and left 62 nets over 0.45 ns with their drivers at their
largest size. Two clock nets were over 0.22 ns at a sink with a clkbuf_16 driver and were left.

Legalization keeps every unchanged cell in place, so a cell that grows moves to the nearest free sites. Comparing the
frozen and ECO databases, 341 cells moved, 23 of them by more than 20 um, and the largest moves were up-sized drivers:
``u_packet_decoder/_1859_`` (a22oi_2 to a22oi_4) by 50.0 um, ``u_lane0/wire2153`` (clkbuf_8 to clkbuf_16) by 42.3 um,
and ``u_lane1/u_multiplier/_08604_`` (xor2_1 to xor2_2) by 30.4 um. That last cell's input is the worst slew pin at ss
below. Whether the moves account for the whole loss between the estimate before routing and the extraction after it
was not traced.

Sign-off
--------

``make eco-views`` wrote its 11 files. ``make eco-signoff ECO_RECORD=--record``, 8 threads::

    FAIL  slack        37 of 42 items passed
            fail setup/func/ss_100C_1v60: -0.19867 ns (at least 0), u_pilot_tracker/job[1]$_DFF_PN0_/Q to
                 u_pilot_tracker/product_sums[11]$_DFF_P_/D; 11 of 9567 endpoints miss, by 1.016 ns in all
            fail hold/func/tt_025C_1v80: -0.067442 ns (at least 0), u_page_control/written[28]$_DFF_PN0_/Q to
                 u_page_control/armed[29]$_DFF_PN0_/SCD; 37 of 9547 endpoints miss, by 1.129 ns in all
            fail hold/func/ff_n40C_1v95: -0.067796 ns (at least 0), u_coef_bank3/port1_read_data[28]$_DFF_P_/Q to
                 u_coef_bank3/bypass_data[25]$_DFF_P_/SCD; 73 of 9547 endpoints miss, by 2.519 ns in all
            (and the same hold misses in the shift mode)
    FAIL  electrical   slew/func/ss_100C_1v60: 70 pins over; worst u_lane1/u_multiplier/_08604_/B 0.7074 ns
                       (at most 0.5) (and the same pins in the shift mode); no pin over at tt
    OPEN  clocks       port_skew/func/ss_100C_1v60/clk: 0.94116 ns (at most 0.5), u_lane3/out_i[6]$_DFF_PN0_/CLK
                       at 4.315, mean 5.257; 69 of 588 port registers over
                       port_skew/func/tt_025C_1v80/clk: 0.55672 ns; 1 of 588 over
                       slew/func/tt_025C_1v80: 152.46 ps (at most 150), u_coef_bank3/bypass_data[30]$_DFF_P_/CLK;
                       1 of 4332 pins over (and the same in the shift mode)
    FAIL  goals        pending/die_area_um2: nothing fails under the pending row grouper-eco:goals:die_area_um2
    SIGNOFF FAIL grouper-eco (not signed off): 26 passed; failed: slack, electrical, goals; open: clocks

The pending rows of ``grouper-eco`` still named ``eco-9``'s items: the clock rows matched, the slack misses had no
row, and the rows for the die and for slew at tt had nothing under them. The die is now the frozen one,
6,111,979 um2, within the goal. The rows were then written for ``eco-10``'s items, and
``signoff run signoff/grouper_eco.toml --only slack,electrical,clocks`` then read::

    OPEN  electrical   17 of 19 items passed
    OPEN  slack        37 of 42 items passed
    OPEN  clocks       12 of 16 items passed

and ``signoff run signoff/grouper.toml --only electrical,clocks`` read both groups OPEN on ``route-16``'s rows. The
goals were not run again; the die row was their only failing item.

Setup at ss is -0.199 ns and hold +0.108, -0.067 and -0.068 ns at ss, tt and ff (sign-off's figures, written to
``signoff.csv``). The 70 slow pins at ss are 16 on clock buffers (the 9 that ``route-16`` misses, the top of the
``clk_regs`` tree and one leaf), 12 antenna diodes and 42 other signal pins. Power on the workload is 139.27 mW (an
estimate); IR drop 0.79% on the worse rail; cell area 580,343 um2 with 72,128 cells placed. Equivalence, crossings,
DRC, LVS, antennas, routing, IR drop, the bench and the gate-level runs pass.

The ECO's own checks in the same target passed::

    PASS banned_cells: every banned instance maps through the table
    hold buffers 2337 (11705 um2), delay cells 271 (2715 um2), cell area 580343 um2
    PASS hold_share: 2.48% of cell area, limit 8.0%
    counted changes 815 of 71832 frozen instances, 1.13% against a limit of 4%
    PASS eco_changes

and ``make eco-changes`` failed its bad case (5% of the cells removed), as it must.
