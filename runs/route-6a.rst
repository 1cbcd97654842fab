Routed repair from the extracted slews (trials on route-6's database)
=====================================================================

``route-6`` left two misses on the extracted layout: 359 pins on 109 nets over the 0.5 ns slew limit, and one port
register 0.505 ns from the mean. These trials change only the routed repair (and the routed round of the port
balance) and rerun it on ``route-6``'s routed database, copied into a side build, at 8 threads as in ``make``.

Causes
------

* A probe of ``route-6``'s routed database compared the slew on every net with the extracted wires against the
  global-route and placement estimates. Of the 426 nets over 0.5 ns on the extracted wires, the global-route estimate
  put 340 over 0.45 ns, so repair on that estimate left the rest. Long repeater nets are the worst: one 526 um net
  driven by a buf_16 reads 0.711 ns extracted, 0.393 ns on global routes and 0.182 ns on placement estimates. Its
  extracted capacitance is 255 fF, 180 fF of it coupling, against about 90 fF in the layer RC. Of the 109 nets left
  over after the routed repair, 105 had been over 0.45 ns on the extracted wires before it.
* The register over the window, ``u_lane1/out_q[5]``, sits behind a second leaf buffer (clkbuf_4) below its gate
  group's leaf, 0.24 ns after its neighbours. The balance judged the gate group by its mean, which was within 0.25 ns.

Changes
-------

* The routed balance groups port registers by leaf net, as sign-off judges each register.
* The nets that the extraction puts over 0.45 ns are recorded before the estimate takes over. After repair on the
  estimate, each such signal net's driver gets the size that its extracted slew asks for at 0.4 ns, taking slew as
  inverse to drive strength, unless repair sized it further. A driver at the largest size of its family gets a
  buffer, beside it for a logic cell and halfway to the loads for a buffer, kept off the macros.
* A clock net over 0.45 ns (all driven by clkbuf_16) gets a copy of its driver for the farther half of its loads, or
  a repeater halfway to its single load.

Failed trials
-------------

Each trial stopped in the routed repair, and each failure changed the order of the script:

======================================================  ================================================
What the trial did                                      How it stopped
======================================================  ================================================
changes before global routing, buffers at the halfway   GRT-0116, overflow on the new nets, whose buffers
point                                                   stood on the equalizer banks (capacity 0)
changes before global routing, kept off the macros,     RSZ-0074 on ``u_pilot_tracker/u_product_tree/_2831_``
changed cells legalized                                 (found route to 2 pins, expected 3), none of its cells
                                                        changed
the same, failing nets left out of repair one by one    20 nets left out, all short nets of four pins or fewer
                                                        within 10 um in the product tree and the multipliers,
                                                        none changed; the limit of 20 was reached
only the balance before global routing (4 copies)       the same RSZ-0074 on the same nets
balance and changes after repair, short nets left out   signal 11 in ``RepairAntennas::setDiodeLoc`` after
                                                        detailed routing: the balance had removed 4 leaf
                                                        buffers and the clock pass 3 nets' diodes, and the
                                                        global router kept their pins
======================================================  ================================================

The cause of the missing trees was not found. ``route-6``'s own repair, which changed nothing before global routing,
built every tree, and every trial that created cells before global routing lost trees on nets it had not touched.
The routed repair now makes no netlist change before global routing and removes no cell after it. Nets of at most
four pins within 15 um (42,771) are left out of slew repair by dont_touch, and any other net whose tree fails is left
out and repair starts again. A late leaf buffer that drives only its group is moved up one level itself.

Last trial
----------

The script of commit 6312ee0 ran through the routed repair, finishing and ``signoff run`` in the side build::

    slew repair: 42771 short nets left out
    [INFO RSZ-0034] Found 1192 slew violations.
    port balance round 1: mean 4.562 ns, 141 groups from -0.225 to +0.506 ns (fast -0.109 to +0.177), 4 moved
    slow clock nets: 3 repeaters, 9 driver copies
    slow nets on the extracted wires: 1317, 508 drivers resized, 139 buffers inserted, 140 left
    routed repair: 1912 cells new, resized or moved, 5298 nets to route again
    fail slew/func/ss_100C_1v60: 277 pins over; worst u_pilot_tracker/u_product_tree/_5608_/B 0.8151 ns (at most 0.5)
    fail hold/func/ff_n40C_1v95: -0.075622 ns (at least 0), u_eq_bank0/port1_read_data[2]$_DFF_P_/Q to u_eq_bank0/bypass_data[3]$_DFF_P_/SCD; 20 of 9473 endpoints miss
    fail port_skew/func/ss_100C_1v60/clk: 0.61186 ns (at most 0.5), u_packet_decoder/g_buffer[5].buffer_byte[2]$_DFF_P_/CLK at 3.947, mean 4.558

==========================================  ====================  ====================
Figure (sign-off, extracted)                route-6               last trial
==========================================  ====================  ====================
pins over the 0.5 ns slew limit at ss       359 (worst 0.719 ns)  277 (worst 0.815 ns)
hold at ff                                  met (+0.037 ns)       20 endpoints, -0.076 ns
port registers from the mean (limit 0.5)    0.505 ns              0.612 ns
==========================================  ====================  ====================

The slew misses fell by a quarter, but hold and the port window broke. The clock-net copies and repeaters came after
hold repair and moved clock arrivals, which is the likely cause of both new misses, although neither path was traced.
The worst slew moved to a product-tree net, most likely one of the short nets that the trial left out of repair. The
flow was returned to ``route-6``'s routed repair (commit c570023), because its clean result is known. The next attempt
should keep the clock tree as routed, size signal drivers from the extracted slews before hold repair, and repair
short nets too.
