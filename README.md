# Grouper-SCR

Grouper-SCR is the frequency-domain subchannel recombiner of one wideband output port of a satellite transparent
processor. It takes four complex bins a cycle from the channel router, multiplies each bin by a coefficient that
corrects its subchannel's phase, delay slope and gain, and passes the bins to the synthesis filter bank exactly seven
cycles later. The coefficients come from 32 time-shared pilot-tone loops and an uploaded equalizer. A byte-wide packet
link loads the tables and registers and reads telemetry, and a 144-bit modulator bus crosses the block in two cycles.
It is one flat sky130hd block at 80 MHz in the ss corner (1.60 V, 100 C) with nine SRAM macros.

![Routed layout](runs/routed.png)

The design is **not signed off**. The RTL was frozen as of commit 7bafa21 and changed after the freeze at commit
5511824, which repairs the tracker's reads of the phase table and the loop registers at the slot beat and the reset
edges at the decoder and the table ports (`doc/plan.rst`, RTL freeze; `doc/design_review.rst`, W4 and W7 to W10).

Latest runs (records in `runs/`):

- `route-16`: the frozen flow of commit bc91aef (the flow of 6004836, with comments changed in the routing hooks)
  from an empty `build/`, every stage at 8 threads. SIGNOFF reads OPEN for `grouper` (27 passed; clocks and
  electrical open): port registers up to 0.794 ns from the mean at ss (26 of 588 over 0.5 ns) and 15 pins over the
  slew limit at ss (worst 0.568 ns, all on clock buffers and one SRAM pin buffer's net), each in `signoff/pending`.
  The die is within its goal, clock-pin slew at tt is 146.4 ps, setup at ss +0.686 ns, hold at ff +0.0089 ns, and
  our own checks pass. It differs slightly from `route-15`, the same flow placed at 4 threads (`runs/route-16.rst`).
- `eco-10`: the ECO of `route-16`'s database at commit f7d2ca5. At bc91aef the ECO stopped in detailed routing
  (DRT-1231) on a frozen wire that touched a pin on a global routing cell edge; such nets are now routed again. The
  ECO now completes, with 0 router violations, DRC and LVS clean and 815 counted changes (1.13%), but it misses
  timing after routing: setup -0.199 ns at ss, hold -0.068 ns at ff and -0.067 ns at tt, 70 slew pins at ss, port
  registers 0.941 ns from the mean at ss and one clock pin at 152.46 ps at tt. With these misses in
  `signoff/pending`, sign-off reads them as open; the full run before the rows were written read FAIL.

`route-16` and `eco-10` ran the steps of `make signoff` one by one in one build: `make views`, the `grouper` sign-off
run, `make own-checks`, `make kit-update-check`, `make eco`, `make eco-views` and `make eco-signoff`, each with the
command that `make signoff` uses. Commit 7799a24 changed only comments of the ECO's frozen-contact step after that,
so on this commit `make eco` runs the ECO again. No single `make signoff` invocation has yet built both sets from an
empty `build/`.

## Targets and results

Figures from a routed run are sign-off's, on the extracted layout, for the run named. `route-16` is the frozen flow
of commit bc91aef and `eco-10` its ECO at commit f7d2ca5.

| Target | Frozen (`route-16`) | ECO (`eco-10`) |
|---|---|---|
| 4 bins a cycle | 4 (`bench_bins_per_cycle`, signoff bench, workload run) | 4 |
| bins in to out in exactly 7 cycles | 7 for every beat of every run | 7 |
| pass-through in exactly 2 cycles | 2 in every cycle of every run | 2 |
| update written within 52 cycles | 51, measured at the ports by probing beat 0 at D = 47 to 54 | 51 |
| setup at ss with 5% OCV, 0.35 ns uncertainty, both modes | +0.686 ns (func) | missed: -0.199 ns (func), 11 endpoints in the pilot tracker |
| setup slack of at least 0.25 ns at ss for the ECO | | missed: -0.199 ns |
| hold 50 ps at ss and ff, both modes | +0.336 ns at ss, +0.047 ns at tt, +0.0089 ns at ff | missed: +0.108 ns at ss, -0.067 ns at tt (37 endpoints), -0.068 ns at ff (73 endpoints), on scan data pins |
| hold of at least 0.03 ns at ff for the ECO | | missed: -0.068 ns |
| port registers within 300 ps of the mean (sign-off allows 500 ps beside macros) | missed: 0.794 ns at ss, 26 of 588 port registers over 500 ps; 0.479 ns at tt | missed: 0.941 ns at ss (69 of 588 over 500 ps), 0.557 ns at tt (1 over) |
| clock-pin slew at typical within 150 ps | 146.4 ps | missed: 152.46 ps, 1 of 4,332 pins over |
| slew and capacitance limits | missed: 15 pins over 0.5 ns at ss (worst 0.568 ns), all on clock buffers and one SRAM pin buffer's net; none at tt; no capacitance miss | missed: 70 pins over 0.5 ns at ss (worst 0.707 ns), 16 of them on clock buffers; none at tt; no capacitance miss |
| static IR drop within 3% per rail | 0.78%, fed at the met5 strap ends | 0.79% |
| hold buffers under 8% of cell area | 2.43% (`make hold-share`) | 2.48% |
| no dlygate or dlymetal cell in the frozen database | none; 74 banned logic cells, all in the replacement table (`make banned-cells`) | |
| ECO: no banned cell, changes under 4% | | 0 banned cells, 815 counted changes of 71,832 (1.13%) |
| about 38,000 cells | 58,321 after synthesis, 71,823 placed after routing | 72,128 placed |
| 46% starting utilization, 1.2 to 1 | 46.2% effective at the floorplan, 2,663.9 x 2,216.8 um core (1.202 to 1); die 6,111,979 um2, within the goal of at most 6,116,000 set at the freeze | the frozen outline |
| DRC and LVS clean | 0 DRC violations, LVS matched | the same |
| antenna rules | clean | clean |
| coverage 90% of lines and branches | 99.7% of lines, 100% of branches | |
| mutants 85% (all), 70% (control) | 100%, 95% | |
| 16 scan chains, every flop scanned | 4,332 flops in 16 chains, each on one clock (`make scan-chains`), and every chain shifts a random pattern in gate-level simulation of the routed netlist (`make scan-shift`) | |
| no control output unknown after reset | none in 40 us of Icarus four-state simulation, 2,053 beats at unity (`make reset-xcheck`) | |
| table ports and the decoder's job pulses change only at clock edges on a reset | 16 core and 12 link resets in mid-cycle (`make reset-edges`) | |

The SRAMs have a typical Liberty only, so every figure that rests on their timing or power is an estimate (derated
10%). Power on the workload is 137.8 mW (`route-16`, an estimate), and 139.3 mW after the ECO (`eco-10`, an
estimate).

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its RTL and flow are those of commit c570023, which `route-7` built from a
clean checkout. It is **not signed off**: electrical and clocks were open in both sets. Commit 5511824 changed the
RTL after it, and no release has been made since. The frozen and ECO hand-off views are built by `make views` and
`make eco-views` (`doc/integration.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `grouper` is the top |
| `tb/` | the self-checking top-level testbench and our own behavioural models of the two SRAM macros |
| `model/` | the bit-exact reference model, its tests and the generator of the bench cases |
| `tests/cases/` | bench cases written by `model/make_cases.py`, and cases of the floorplan, scan chain, reset edge and kit update checks |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | OpenROAD-flow-scripts configuration and our floorplan, pin, grid, supply, scan and check hooks |
| `scripts/` | our own checks: floorplan rules, scan chains and shift, reset simulation, hold-buffer share, banned cells |
| `signoff/` | the sign-off configuration and the locked limits |
| `eco/` | the ECO's make fragment and the mapping of the frozen synthesis onto the updated kit |
| `doc/` | the plan, the interface specification, the design review and the integration notes |
| `runs/` | the table of runs, their records and the layout picture |

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (in
`$FLOW_HOME`), Yosys with its built-in slang front end, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and
the sky130A kit with sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, case check, the four-state reset simulation, the reset edges, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks (floorplan rules and scan chains), and `signoff run --early` on the placed database |
| `make signoff` | the whole build of both sets: the frozen flow from RTL to GDS and its views, `signoff run signoff/grouper.toml --record` and our own checks on the routed design, then the kit update and its check, the ECO database and its views, `signoff run signoff/grouper_eco.toml --record` and the ECO's own checks (banned cells, hold-buffer share, change count); every step runs even when an earlier one fails, and the target fails at the end if any did |
| `make place`, `make cts`, `make route`, `make repair`, `make finish` | the flow up to each stage (`repair` works on the routed design against its extracted wires); a stage reruns only when the content of one of its inputs changes |
| `make views`, `make eco-views` | the hand-off views of the frozen set in `build/views/frozen` and of the ECO set in `build/views/eco`: GDS, LEF, netlist, both SDC files, and SPEF and Liberty at the slow, typical and fast corners, each corner extracted with its own rules and written in a session of its own |
| `make own-checks` | our own checks on a database (`CHECK_DATABASE`, `HOLD_DATABASE`): floorplan rules, scan chains, hold-buffer share, banned cells, scan shift, the reset simulation and the reset edges |
| `make reset-xcheck` | the four-state reset simulation in Icarus, and its deliberately broken run, which must fail |
| `make reset-edges` | resets in mid-cycle in Icarus: `job_start`, `count_error` and every port 0 pin of the equalizer banks, the phase table and the tone history change only at rising edges of `clk`, and the tables hold exactly the uploaded words; then a patched copy of the RTL, which must fail |
| `make scan-chains` | every chain of `CHECK_DATABASE` traced from `scan_in` to `scan_out` on one clock, and `make scan-chains-cases`, a netlist whose chain mixes the clocks, which must fail |
| `make scan-shift` | shift through every scan chain of the gate-level netlist in Icarus, and a broken chain, which must fail |
| `make hold-share` | hold buffers and delay cells as a share of cell area |
| `make banned-cells` | the kit update's banned cells by type, mapped through the replacement table |
| `make eco-changes` | the ECO change count between `FROZEN_DATABASE` and `ECO_DATABASE`, after a fully replaced copy (must pass) and one with 5% of the cells removed (must fail) |
| `make kit-update` | the updated kit in `build/kit_update`: Liberty without the banned cells, met1 to met3 capacitance x 1.15 in the extraction rules and layer RC, and the extended dont-use list, each checked against its source |
| `make kit-update-check` | the kit update's check on the written kit, and on a bad case, which must fail |
| `make eco` | the ECO on the frozen routed database (`ECO_FROZEN`) with the updated kit, then the finish steps and the GDS |
| `make eco-signoff` | `signoff run signoff/grouper_eco.toml` on the ECO database, then the banned-cell, hold-share and change-count checks |
| `make function` | the function checks of `signoff` alone |
| `make ci-flow` | synthesis through global placement, then the flow's own checks, the floorplan rules and the scan chains |
| `make cases` | rewrite the bench cases and fail if they differ from the committed ones |
| `make picture` | the layout picture in `runs/` (needs ImageMagick's `convert`) |

`build/` holds everything the flow and the checks write; it is not committed.

## Open items

- `eco-10` misses timing after routing: setup -0.199 ns at ss, hold -0.068 ns at ff and -0.067 ns at tt (scan data
  pins), 70 slew pins at ss, port registers 0.941 ns from the mean at ss and 0.557 ns at tt, and one clock pin at
  152.46 ps at tt. Before routing it estimated setup +0.174 ns and hold +0.005 ns at ff. Legalization around the
  locked frozen cells moved 23 up-sized cells by more than 20 um (up to 50 um), among them the driver of the worst
  slew pin; how much of the loss that accounts for was not traced.
- The ECO routes again, besides the nets it touches, the kept nets whose frozen wire touches a pin on a global
  routing cell edge away from its preferred access points (414 in `eco-10`). Touches inside a cell that holds none of
  the pin's preferred access points are kept (8,524 nets); whether one of them can stop the router in the same way
  is not known, since the router's full list of access points cannot be read from Tcl. The routed repair of the
  frozen flow routes incrementally too and has no such step; it has not stopped so far.
- The ECO's detailed routing took 43 passes and about 100 minutes (`eco-9`: 69.6 minutes for the whole stage).
- `route-16`: port registers up to 0.794 ns from the mean at ss (26 of 588 over 0.5 ns, the worst early lane output
  registers), and 15 pins over 0.5 ns of slew at ss, 9 on clock buffers and 6 on an SRAM pin buffer's net at
  0.502 ns.
- Hold at ff in `route-16` is +0.0089 ns beyond the 50 ps uncertainty; the ECO, which loses the delay cells,
  starts from that.
- `route-16` differs slightly from `route-15` (15 slow pins against 22, setup +0.686 against +0.669 ns); the two
  placed at different thread counts, and the first step that differs was not traced.
- The ECO runs no pass of the last fixes after its routing.
- `flow/extracted_fixes.tcl` repeats the legalization and rewiring code of the routed repair and the ECO.
- The clock detour step routes the whole design again after its buffers, because three incremental routes there
  ended with congestion that the full route before them did not have; the cause in the incremental router is not
  known.
- The edge copies of the resets take a reset that falls just before a clock edge one edge late (design review,
  W10); the specification allows for it.
- Port registers are placed by the global placer. Held at the core edge they made global routing overflow at the top
  of the corridor and at the east end of the band (`runs/route-4b.rst`), so the pass-through's stages do not sit at
  the north and south edges as the plan says.
- No single `make signoff` invocation has yet built both sets from an empty `build/`; `route-16` and `eco-10` ran its
  steps one by one in one build.
- Metal density fill is not inserted; the core has filler cells only. Sign-off's DRC notes that density was not
  checked.
- `COEFFICIENTS_PER_CYCLE` = 2 is specified but not built.
- The cell count is about 20,000 above the plan's 38,000 because of the delay mapping of the multipliers.
- One control mutant survives (the transmit FIFO committing every byte), which no case at the ports can tell from
  the design (`doc/design_review.rst`, W6).
