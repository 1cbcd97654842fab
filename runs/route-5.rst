Frozen design after the electrical and clock fixes (stopped in the routed repair)
=================================================================================

``make signoff`` from a clean checkout of commit f6fb746 (the flow of bdeec20), with ``build/`` empty, 8 threads. The
flow ran to detailed routing as planned and stopped in the routed repair. No sign-off figure exists for this run.

Up to detailed routing
----------------------

================================================  ==========================================
Figure                                            route-5
================================================  ==========================================
tie-driven buffers removed after placement repair 62
long-wire repeaters after placement repair        648 cells on 358 nets
clock wire buffers (800 um rule)                  18
port groups from the mean at the slow corner      -0.122 to +0.151 ns (fast -0.064 to +0.069)
port balance                                      102 buffers inserted, 52 buffers copied
hold buffers after the clock tree                 1,115
global route                                      0 overflow, 22.32% usage, 4,451,631 um
detailed route                                    0 violations
================================================  ==========================================

A probe of the clock tree database on placement estimates (not committed) found 6 clock pins over 150 ps at the
typical corner. The worst was a clock gate pin at 525 ps on ``delaynet_18_clk``, a clkbuf_16 of the tree's top levels
that drives six clock gates spread over 760 by 980 um. It reads 0.785 ns at the slow corner, over the 0.5 ns limit.
The worst register pin was ``u_phase_table/bypass_data[2]$_DFF_P_/CLK`` at 183 ps, alone on a late group's copy
placed beside the buffer it copies.

The routed repair
-----------------

On the extracted wires before repair the slow corner had 1,985 slew misses, and 1,323 nets lay within 10% of the
limit. The routed repair then stopped five times, each time on the next problem::

    port balance: 0 buffers inserted, 1 buffers copied for late groups
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_pass_through/mod_out\[102\]$_DFF_P_/Q'
    and net 'net539' at grid (1059150, 1128150): found route to 1 pins, expected 2

    Signal 8 received
     2# dpl::Opendp::pointOffMacro(dpl::Node const&) in /usr/local/bin/openroad.bin
     3# dpl::Opendp::legalCellPos(odb::dbInst*) in /usr/local/bin/openroad.bin

* The port balance's late branch now makes a new net (the copy of the buffer above), which has no global route at
  the estimate. The global routes are now made after the balance.
* The long-wire pass then failed on ``net539``, whose driver shares a routing cell with a scan load. Markers in a
  copy of the stage placed the error after the estimate, in the long-wire pass.
* With that net caught and listed, the next net crashed the legalizer.
* On the placement estimate the long-wire pass finished (703 cells on 1,762 nets), but ``repair_design`` made no
  progress in 30 minutes. A stack taken with gdb showed the incremental global router rerouting the changed nets for
  each net that repair visited.
* Routing those nets once, at an end of the incremental mode, did not finish in 20 minutes.

The long-wire and near-limit repeaters are therefore left out of the routed repair (commit 01bbd66), which is again
the routed repair of ``route-4`` with the port balance before the global routes. They stay in the placement stage
and in the ECO. The run was restarted from the routed repair with that commit in the same build, whose stage inputs
up to detailed routing are unchanged. It stopped again, now inside ``repair_design``::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_pilot_tracker/u_product_tree/_8030_/Y'
    and net 'u_pilot_tracker/u_product_tree/_2831_' at grid (1328250, 1493850): found route to 2 pins, expected 3

So the failure to build trees from the global routes is not limited to the long-wire pass. It is met on this
database by any repair that works on the global-route estimate, while ``route-4``'s routed repair with the same
commands did not meet it. Its cause is not found yet. The next step is to find which difference from ``route-4``
(the global routes made after the balance, or this database's pins) gives incomplete route trees, or to let the
routed repair work on placement estimates of the changed nets only.
