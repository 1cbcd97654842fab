Clock detours at global routing, from a clean checkout of e92ef27
================================================================

The clean clone of ``route-10`` (``clean15``, ``build/`` on its own folder), 8 threads. Synthesis, floorplan and
placement were built there by ``make place`` at e24f5d6 and the tree by ``make finish`` at adacade. Their input
hashes are the same at e92ef27, so ``make signoff`` at e92ef27 reran the flow from the route stage on. Once the
finish stage had written the GDS, we stopped ``make signoff`` and ran its remaining steps with the same commands as
two streams side by side, to fit the session: ``make views``, ``signoff run signoff/grouper.toml --record`` and
``make own-checks`` in one, and ``make kit-update-check``, ``make eco-views`` and ``make eco-signoff`` (``eco-7``)
in the other.

Changes against ``route-9``:

* After global routing, every clock net over 0.45 ns on its global route gets a ``clkbuf_16`` on the path to its
  farthest sink, at the point beyond which half of the net's capacitance lies, off the macros, and the route
  stage's timing repair then runs again (``flow/clock_detours.tcl``).
* The routed repair's antenna fallback of 7acd49b, and a late port group on a shared leaf moved up the tree.

The clock detour step read ten nets and split eight::

    clock detours: clknet_2_3_0_clk, 2140 um on its guides, clock_detour_0 at (880, 1072) for 3 of 3 sinks, 0.337 and 0.388 ns on the estimate before legalization
    clock detours: clknet_5_4__leaf_clk_regs, 576 um on its guides, clock_detour_2 at (1111, 1018) for 12 of 24 sinks, 0.310 and 0.310 ns on the estimate before legalization
    clock detours: clknet_4_3_0_clk_regs has no point off the macros between its driver and its farthest sink
    clock detours: clknet_5_21__leaf_clk_regs has no point off the macros between its driver and its farthest sink
    clock detours: 8 clock buffers

Sign-off::

    OPEN  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 15 pins over; worst u_packet_decoder/_2071_/A3 0.5923 ns (at most 0.5), u_packet_decoder/_2066_/Y 0.5923 ns (at most 0.5)
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  antenna      1 of 1 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    SIGNOFF OPEN grouper (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

=========================================  ====================  ====================
Figure (sign-off, extracted)               route-9               route-11
=========================================  ====================  ====================
setup slack at ss, func / shift            +0.371 / +8.055 ns    +0.669 / +8.095 ns
hold slack at ss / tt / ff                 +0.310 / +0.046 /     +0.373 / +0.096 /
                                           +0.040 ns             +0.030 ns (0.02955)
port registers from the mean (limit 0.5)   0.602 ns, 1 over      0.312 ns, none over
clock-pin slew at typical (limit 150 ps)   141 ps                138 ps
pins over the 0.5 ns slew limit at ss      83 on 13 nets         15 on 7 nets
                                           (worst 0.967 ns)      (worst 0.592 ns)
pins over the slew limit at tt             3                     none
antenna                                    1 net                 clean
static IR drop, worse rail                 0.77%                 0.77% (13.9 mV)
power on the workload (estimate)           135.5 mW              135.8 mW, clock 19.0 mW
hold buffers (own check)                   1.80% of cell area    1.95%
placed cells, cell area                    68,753, 561,311 um2   68,955, 562,745 um2
=========================================  ====================  ====================

Our own checks passed: floorplan rules, hold buffers 1.95%, banned cells all in the replacement table (93), 16 of
16 chains shift, and the four-state reset simulation.

What is left
------------

All clock nets are now within the limit. The 15 pins lie on seven signal nets: five short nets (25 to 82 um) driven
by an ``o2bb2ai_1``, an ``o21ai_1``, an ``o21ai_2`` and two ``o22ai_2`` at 0.508 to 0.592 ns, the input of the
repeater ``wire3608`` at 0.521 ns, and the port ``scan_out[9]`` at 0.556 ns behind a ``buf_16``. Only
``scan_out[9]`` is among the 194 nets that the routed repair's driver sizing left near the limit (of 875). The
repair's log does not name the other six, so we have not found why they came out over. The ff hold slack, 0.02955 ns, is
0.4 ps under the 0.03 ns that we keep for the ECO. Its path captures behind the new detour buffer on
``clknet_4_2_0_clk_regs``.

The worst setup path at ss, from the ``bin_in_valid`` port to the page control's swap gate::

    Startpoint: bin_in_valid (input port clocked by clk)
    Endpoint: u_page_control/u_swap_gate/u_gate (clock gate, GATE)
       4.8836 ^ u_packet_decoder/run$_DFFE_PN0P_/CLK   (reference pin of the input delay)
      14.5930   data arrival time
      16.0146 ^ u_page_control/u_swap_gate/u_gate/CLK  (by clock_detour_09663 on clknet_2_3_0_clk)
      15.2615   data required time
       0.6685   slack (MET)

The worst hold path at ff, inside the coefficient generator's gain tree::

    Startpoint: u_coefficient_generator/gain[13]$_DFF_P_ (clock 1.4434 ns)
    Endpoint: u_coefficient_generator/imaginary_gain_sums[28]$_DFF_P_/D (clock 2.2896 ns, by clock_detour_19664)
       2.3138   data arrival time
       2.2842   data required time
       0.0296   slack (MET)

The detour step has two weaknesses that this run shows. Two nets were left because no branch of their guides holds
half of their capacitance, and the message names the macros instead. And the timer's slews after the inserts were
read only right after each insert, not after legalization and routing. Both nets were within the limit after
extraction.
