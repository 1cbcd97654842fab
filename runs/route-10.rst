First clock detour step at global routing (stopped)
===================================================

``make place`` and then ``make finish`` in a clean clone (``clean15``) of commit adacade, 8 threads. Placement and the
tree stage ran as in ``route-9``, since their inputs had not changed. The route stage held the first version of
``flow/clock_detours.tcl``: a clock buffer halfway along the guides of every clock net over 0.40 ns on its global
route, in two rounds. We stopped the run in the route stage's antenna repair, before detailed routing.

The first round read 16 nets, ``clknet_2_3_0_clk`` the worst::

    clock detours: round 1, 16 clock nets over 0.40 ns on their global routes
    clock detours: clknet_2_3_0_clk at 0.974 ns
    clock detours: clknet_2_3_0_clk, 2140 um on its guides, clock_detour_0 at (880, 1035) for 3 of 3 sinks
    clock detours: clknet_5_4__leaf_clk_regs, 576 um on its guides, clock_detour_3 at (1092, 1018) for 13 of 24 sinks
    clock detours: clknet_5_21__leaf_clk_regs, 480 um on its guides, clock_detour_11 at (2017, 514) for 1 of 14 sinks

The guides confirm the cause found in ``route-9``: the global route of ``clknet_2_3_0_clk`` runs 2,140 um from its
buffer below ``u_coef_bank0`` round the macro's west side by way of x = 880 um. The step failed for two reasons.

* The second round read every changed net at exactly its slew from before the change (``clknet_5_4__leaf_clk_regs``
  at 0.578 ns with 12 of its 24 loads moved), and split 28 nets again, 44 buffers in all. A trial on the tree
  database showed the same. The timer had not recomputed the moved sinks, and it did once a slew was read right
  after each insertion or the delays were marked invalid.
* Halfway along the path to the farthest sink took one or two sinks of many on heavy leaves (1 of 14 on
  ``clknet_5_21__leaf_clk_regs``). These nets are slow because of their load and not their wire: a ``clkbuf_16``
  at the slow corner gives about 0.5 ns into 0.3 pF.

The next version (commit e92ef27, ``route-11``) splits at the point beyond which half of the net's capacitance lies,
reads each net right after its buffer is inserted, runs one round, and then the route stage's timing repair again.
