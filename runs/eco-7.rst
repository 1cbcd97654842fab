ECO on route-11's frozen database
=================================

``make kit-update-check``, ``make eco-views`` and ``make eco-signoff ECO_RECORD=--record`` in ``route-11``'s build,
commit e92ef27, 8 threads, side by side with that run's frozen sign-off (see ``route-11.rst``). The ECO stage took
65 minutes, 47 of them in detailed routing of the touched nets.

The ECO of bc8c243 no longer removes buffers in its setup repair. On this database the kit update left +0.093 ns of
setup at ss on the ECO's own extraction, so the setup repair ran, and this time it finished without GRT-0703::

    figures after replacement, updated kit, extracted (1.3 min):
      slow setup WNS 0.093 ns, hold WNS 0.317 ns
    [INFO RSZ-0040] Inserted 10 buffers.
    [INFO RSZ-0051] Resized 36 instances: 21 up, 0 up match, 15 down, 0 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    figures after the ECO, updated kit, extracted (65.3 min):
      slow setup WNS -0.030 ns, hold WNS 0.391 ns
      fast setup WNS 4.472 ns, hold WNS 0.047 ns
      slew violations 151, capacitance violations 0

The ECO's own final figure reads setup at -0.030 ns (``bin_in_valid`` to ``u_bin_input/frame_count[2]``), while
sign-off reads the same path at +0.270 ns. We have not found the cause of the difference.

Sign-off on the updated kit::

    OPEN  electrical   15 of 19 items passed
            fail slew/func/ss_100C_1v60: 151 pins over; worst u_lane0/u_multiplier/_09236_/B 1.12 ns (at most 0.5), u_lane0/u_multiplier/_09235_/Y 1.12 ns (at most 0.5)
            fail slew/func/tt_025C_1v80: 6 pins over; worst u_lane0/u_multiplier/_09236_/B 0.6352 ns (at most 0.5)
    PASS  slack        42 of 42 items passed
    PASS  frozen       4 of 4 items passed
    FAIL  clocks       14 of 16 items passed
            fail slew/func/tt_025C_1v80: 150.93 ps (at most 150), u_phase_table/bypass_data[2]$_DFF_P_/CLK; 1 of 4295 pins over
    SIGNOFF FAIL grouper-eco (not signed off): 28 passed; failed: clocks; open: electrical; not applicable: rebuilt, levels, faults, record

The run's pending list still held ``eco-5``'s electrical row and no clocks row, so clocks read FAIL. The clock pin is
the frozen design's worst (138 ps), now with 15% more met1 to met3 capacitance, as in ``eco-4`` (160 ps). Both
rows now carry ``eco-7``'s figures.

Own checks::

    banned a2111oi        frozen     2  replaced by the table     2  left in eco     0
    banned o2111ai        frozen    17  replaced by the table    17  left in eco     0
    banned o221ai         frozen    74  replaced by the table    74  left in eco     0
    counted changes 722 of 68964 frozen instances, 1.05% against a limit of 4%
    PASS hold_share: 1.95% of cell area, limit 8.0%

=========================================  ====================  ====================
Figure (sign-off, extracted)               route-11 (frozen)     eco-7 (updated kit)
=========================================  ====================  ====================
setup slack at ss, func / shift            +0.669 / +8.095 ns    +0.270 / +8.094 ns
hold slack at ss / tt / ff                 +0.373 / +0.096 /     +0.389 / +0.114 /
                                           +0.030 ns             +0.046 ns
port registers from the mean (limit 0.5)   0.312 ns              0.326 ns
clock-pin slew at typical (limit 150 ps)   138 ps                150.93 ps, 1 pin over
pins over the 0.5 ns slew limit at ss      15 (worst 0.592 ns)   151 (worst 1.12 ns)
pins over the slew limit at tt             none                  6
banned cells                               93, all in the table  none
counted ECO changes                        reference             722 of 68,964 (1.05%)
hold buffers (own check)                   1.95%                 1.95%
static IR drop, worse rail                 0.77% (13.9 mV)       0.78% (14.0 mV)
power on the workload (estimate)           135.8 mW              137.2 mW, clock 19.6 mW
placed cells, cell area                    68,955, 562,745 um2   69,242, 566,508 um2
DRC, LVS, antenna                          clean                 clean
=========================================  ====================  ====================

The worst slew is new in the ECO. ``u_lane0/u_multiplier/_09235_`` is an ``o22ai_1`` on a 50 um net whose one load,
``_09236_``, was an ``xor2_2`` in the frozen design and is an ``xor2_4`` after the ECO. The ECO repairs slew before
setup and hold, and nothing checks the net in front of a cell that a later step sizes up. Repairing slew once more
after setup and hold, as the routed repair does, is the next change. The other slew misses were not analysed one by
one.

Sign-off again with the new pending rows
----------------------------------------

One ``make signoff`` at e029a25 in the same clone reused every built stage and view by its input hashes and ran both
sign-off runs and our own checks again. It gave the same figures, with every miss now in the pending list::

    SIGNOFF OPEN grouper (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN grouper-eco (not signed off): 28 passed; open: clocks, electrical; not applicable: rebuilt, levels, faults, record
    counted changes 722 of 68964 frozen instances, 1.05% against a limit of 4%
    PASS eco_changes
