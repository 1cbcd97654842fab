# Grouper-SCR

Grouper-SCR is the frequency-domain subchannel recombiner of one wideband output port of a satellite transparent
processor. It takes four complex bins a cycle from the channel router, multiplies each bin by a coefficient that
corrects its subchannel's phase, delay slope and gain, and passes the bins to the synthesis filter bank exactly seven
cycles later. The coefficients come from 32 time-shared pilot-tone loops and an uploaded equalizer. A byte-wide packet
link loads the tables and registers and reads telemetry, and a 144-bit modulator bus crosses the block in two cycles.
It is one flat sky130hd block at 80 MHz in the ss corner (1.60 V, 100 C) with nine SRAM macros.

![Routed layout](runs/routed.png)

The design is **not signed off**. The RTL is frozen as of commit 7bafa21 (`doc/plan.rst`, RTL freeze).

Latest runs (records in `runs/`):

- `route-11`: the frozen flow of e92ef27 from a clean checkout. SIGNOFF reads OPEN for `grouper`, with every check
  passed except electrical: 15 pins on 7 short signal nets over the 0.5 ns slew limit at ss (worst 0.592 ns), none at
  tt, all in the pending list. Clocks, antenna, slack, DRC and LVS pass, and our own checks pass. Hold at ff is
  +0.02955 ns, 0.4 ps under the 0.03 ns kept for the ECO. A clock buffer part way along each slow clock net's global
  route took the tree nets that were routed round an SRAM, and the heavy leaves, under the limit
  (`flow/clock_detours.tcl`, `runs/route-11.rst`).
- `eco-7`: the ECO on `route-11`'s frozen database, with the ECO of bc8c243, whose setup repair no longer removes
  buffers and finished this time. 0 banned cells, 722 counted changes (1.05%), hold buffers 1.95%, slack passes
  (+0.270 ns at ss, +0.046 ns hold at ff). SIGNOFF reads FAIL for `grouper-eco`: one clock pin at 150.93 ps at tt
  (limit 150), not yet in the pending list at the time, and electrical open with 151 pins at ss and 6 at tt
  (`runs/eco-7.rst`).
- `route-10`: the first version of the clock detour step, stopped after global routing (`runs/route-10.rst`).

`route-11`'s build ran `make place`, `make finish` and `make signoff` in one clean clone as commits landed, and the
stages whose inputs had not changed were not rerun. After the finish stage the remaining steps ran as two streams
side by side. Then one `make signoff` at e029a25 in the same clone, with the pending rows above, reused every built
stage and view by its input hashes and ran both sign-off runs and all our own checks again, with the same figures:
SIGNOFF OPEN for `grouper` (electrical) and for `grouper-eco` (clocks, electrical), every miss in the pending list,
and every own check passed (`runs/eco-7.rst`).

## Targets and results

Figures from a routed run are sign-off's, on the extracted layout, for the run named. `route-11` is the frozen flow
of commit e92ef27 from a clean checkout, and `eco-7` the ECO on its frozen database.

| Target | Frozen (`route-11`) | ECO (`eco-7`) |
|---|---|---|
| 4 bins a cycle | 4 (`bench_bins_per_cycle`, signoff bench, workload run) | 4 |
| bins in to out in exactly 7 cycles | 7 for every beat of every run | 7 |
| pass-through in exactly 2 cycles | 2 in every cycle of every run | 2 |
| update written within 52 cycles | 51, measured at the ports by probing beat 0 at D = 47 to 54 | 51 |
| setup at ss with 5% OCV, 0.35 ns uncertainty, both modes | +0.669 ns (func), +8.095 ns (shift) | +0.270 ns (func), +8.094 ns (shift) |
| setup slack of at least 0.25 ns at ss for the ECO | +0.669 ns | |
| hold 50 ps at ss and ff, both modes | +0.373 ns at ss, +0.096 ns at tt, +0.030 ns (0.02955) at ff | +0.389 ns at ss, +0.114 ns at tt, +0.046 ns at ff |
| hold of at least 0.03 ns at ff for the ECO | missed: +0.02955 ns, 0.4 ps short | |
| port registers within 300 ps of the mean (sign-off allows 500 ps beside macros) | 0.312 ns: within 500 ps, the plan's 300 ps missed by 12 ps | 0.326 ns: within 500 ps, the plan's 300 ps missed |
| clock-pin slew at typical within 150 ps | 138 ps | missed: 150.93 ps, 1 of 4,295 pins over |
| slew and capacitance limits | missed: 15 pins on 7 nets over 0.5 ns at ss (worst 0.592 ns), none at tt; no capacitance miss | missed: 151 pins over 0.5 ns at ss (worst 1.12 ns), 6 at tt; no capacitance miss |
| static IR drop within 3% per rail | 0.77% (13.9 mV), fed at the met5 strap ends | 0.78% (14.0 mV) |
| hold buffers under 8% of cell area | 1.95% (`make hold-share`) | 1.95% |
| no dlygate or dlymetal cell in the frozen database | none; 93 banned logic cells, all in the replacement table (`make banned-cells`) | |
| ECO: no banned cell, changes under 4% | | 0 banned cells, 722 counted changes of 68,964 (1.05%) (`make eco-changes`) |
| about 38,000 cells | 56,807 after synthesis, 68,955 placed after routing | 69,242 placed |
| 46% starting utilization, 1.2 to 1 | 46.1% at the floorplan, 2,663.86 x 2,216.80 um core (1.202 to 1), die 6,111,979 um2 (goal at most 6,116,000) | outline unchanged |
| DRC and LVS clean | 0 DRC violations, LVS matched | the same |
| antenna rules | clean | clean |
| coverage 90% of lines and branches | 99.7% of lines, 100% of branches | |
| mutants 85% (all), 70% (control) | 100%, 95% | |
| 16 scan chains, every flop scanned | 4,295 flops in 16 chains, every chain shifts a random pattern in gate-level simulation of the routed netlist (`make scan-shift`) | |
| no control output unknown after reset | none in 40 us of Icarus four-state simulation, 2,053 beats at unity (`make reset-xcheck`) | |

The SRAMs have a typical Liberty only, so every figure that rests on their timing or power is an estimate (derated
10%). Power on the workload is 135.8 mW, 91.2 mW of it in the macros and 19.0 mW in the clock tree (`route-11`, an
estimate), and 137.2 mW after the ECO (`eco-7`, an estimate).

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its RTL and flow are those of commit c570023, which `route-7` built from a
clean checkout, and the commits after it change records, documents and the pending list only. It is **not signed
off**: electrical and clocks are open in both sets, as listed in `signoff/pending` and below. The frozen and ECO
hand-off views are built by `make views` and `make eco-views` (`doc/integration.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `grouper` is the top |
| `tb/` | the self-checking top-level testbench and our own behavioural models of the two SRAM macros |
| `model/` | the bit-exact reference model, its tests and the generator of the bench cases |
| `tests/cases/` | bench cases written by `model/make_cases.py`, and floorplan-check cases |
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
| `make ci` | the test command: model tests, case check, the four-state reset simulation, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make signoff` | the whole build of both sets: the frozen flow from RTL to GDS and its views, `signoff run signoff/grouper.toml --record` and our own checks on the routed design, then the kit update and its check, the ECO database and its views, `signoff run signoff/grouper_eco.toml --record` and the ECO's own checks (banned cells, hold-buffer share, change count); every step runs even when an earlier one fails, and the target fails at the end if any did |
| `make place`, `make cts`, `make route`, `make repair`, `make finish` | the flow up to each stage (`repair` works on the routed design against its extracted wires); a stage reruns only when the content of one of its inputs changes |
| `make views`, `make eco-views` | the hand-off views of the frozen set in `build/views/frozen` and of the ECO set in `build/views/eco`: GDS, LEF, netlist, both SDC files, and SPEF and Liberty at the slow, typical and fast corners, each corner extracted with its own rules and written in a session of its own |
| `make own-checks` | our own checks on a database (`CHECK_DATABASE`, `HOLD_DATABASE`): floorplan rules, hold-buffer share, banned cells, scan shift and the reset simulation |
| `make reset-xcheck` | the four-state reset simulation in Icarus, and its deliberately broken run, which must fail |
| `make scan-shift` | shift through every scan chain of the gate-level netlist in Icarus, and a broken chain, which must fail |
| `make hold-share` | hold buffers and delay cells as a share of cell area |
| `make banned-cells` | the kit update's banned cells by type, mapped through the replacement table |
| `make eco-changes` | the ECO change count between `FROZEN_DATABASE` and `ECO_DATABASE`, after a fully replaced copy (must pass) and one with 5% of the cells removed (must fail) |
| `make kit-update` | the updated kit in `build/kit_update`: Liberty without the banned cells, met1 to met3 capacitance x 1.15 in the extraction rules and layer RC, and the extended dont-use list, each checked against its source |
| `make kit-update-check` | the kit update's check on the written kit, and on a bad case, which must fail |
| `make eco` | the ECO on the frozen routed database (`ECO_FROZEN`) with the updated kit, then the finish steps and the GDS |
| `make eco-signoff` | `signoff run signoff/grouper_eco.toml` on the ECO database, then the banned-cell, hold-share and change-count checks |
| `make function` | the function checks of `signoff` alone |
| `make ci-flow` | synthesis through global placement, then the flow's own checks and the floorplan rules |
| `make cases` | rewrite the bench cases and fail if they differ from the committed ones |
| `make picture` | the layout picture in `runs/` (needs ImageMagick's `convert`) |

`build/` holds everything the flow and the checks write; it is not committed.

## Open items

- Slew in the frozen set: 15 pins on 7 short signal nets over the limit at ss (`route-11`). Only `scan_out[9]` is
  among the nets that the routed repair's driver sizing left, and the repair's log does not show why the other six
  came out over.
- Slew after the ECO: 151 pins at ss and 6 at tt (`eco-7`). The worst is new, a net in front of a cell that the ECO
  sized up after its own slew repair. The ECO should repair slew again after setup and hold.
- Clock-pin slew at tt after the ECO: one pin at 150.93 ps, the frozen design's worst clock pin (138 ps) with the
  updated kit's wire capacitance.
- Hold at ff in the frozen set is +0.02955 ns, 0.4 ps under the 0.03 ns margin kept for the ECO. The ECO closed hold
  at +0.046 ns all the same.
- The ECO's own final extraction read setup at -0.030 ns where sign-off read +0.270 ns on the same path; the cause of
  the difference is not known.
- The clock detour step leaves a net whose capacitance is not half on any one branch (two nets in `route-11`, both
  within the limit after extraction), and its message then names the macros.
- The plan's 300 ps port window is missed in both sets (0.312 and 0.326 ns), within sign-off's 500 ps.
- Port registers are placed by the global placer. Held at the core edge they made global routing overflow at the top
  of the corridor and at the east end of the band (`runs/route-4b.rst`), so the pass-through's stages do not sit at
  the north and south edges as the plan says.
- The build of `route-11` and `eco-7` was resumed from stage to stage as commits landed; no `make signoff` has yet
  built both sets from an empty `build/` in one invocation.
- Metal density fill is not inserted; the core has filler cells only. Sign-off's DRC notes that density was not
  checked.
- `COEFFICIENTS_PER_CYCLE` = 2 is specified but not built.
- The cell count is about 19,000 above the plan's 38,000 because of the delay mapping of the multipliers.
- One control mutant survives (the transmit FIFO committing every byte), which no case at the ports can tell from
  the design (`doc/design_review.rst`, W6).
