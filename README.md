# Etamine-SLD

Etamine-SLD is the structured-light depth decoder of an in-cabin 3D camera chip. It takes
emitter-on and emitter-off pixel pairs on a 32-bit AXI4-Stream input, extracts the projected
dots, matches a 9x9 window of the dot map against a stored reference pattern over 64
disparities in 16 correlation lanes, and returns one 16-bit depth word per pixel on an
AXI4-Stream output, one pixel every four cycles at 103 MHz. It is built as a flat hard macro
in IHP SG13G2 with six SRAM macros.

![Routed layout, run 13](runs/layout.png)

Release 1.1 is commit `71d8f02` (`doc/release.rst`), and the design is **signed off**. A
`make signoff` from a clean checkout of it gives `SIGNOFF PASS` on run 13 (30 checks passed):
setup, hold, slew, load, antennas, DRC, LVS and IR drop are met in every mode and corner, the
hand-off views rebuild equal to `views/`, and the figures hold to `runs/signoff.csv`. The
project's own checks of the final layout pass as well: the scan shift through every chain,
the four-state reset check of the final netlist, and the floorplan and SRAM pin band check,
which release 1.0 (commit `516fd1c`, run 12) failed with 40 pin cells over 60 um.
`signoff/pending` is empty.

The RTL is frozen at commit `7911563`, with a die of 2,356.80 x 1,583.82 um (3.7327 mm2)
from the 52% starting utilization (`doc/specification.rst`, RTL freeze).

## Release 1.2, in progress

Release 1.2 recovers clock power with a clock tree of the project's own
(`doc/specification.rst`, clock tree) and holds data slews to a design limit of 0.97 ns,
written into the sign-off SDC of each mode. The RTL and the outline are those of 1.1. It is
**not signed off**: the present flow is run 21's up to routing, with the ECO's fanout count
of `b1648d3`; no run of it has reached a final layout yet, and
`signoff/pending` lists what the last runs leave open. The goals of the release are in
`signoff/etamine_sld.toml`.

| Figure | Goal | Release 1.1 (run 13) | Release 1.2 flow, best so far | Run |
|---|---|---|---|---|
| Clock power, sustained workload, typical (`clock_power_mw`) | at most 10.0 mW | 19.5 mW | 7.59 mW, sign-off on a final layout | run 19 |
| Power (`power_mw`) | at most 26.0 mW | 33.9 mW | 21.95 mW, sign-off on a final layout | run 19 |
| Register skew at the tree stage, slow | | 0.62 ns | 0.526 ns | `daf82dd`, run 21 |
| Insertion at the tree stage, slow, registers | | 2.77 to 3.39 ns | 2.64 to 3.17 ns | `daf82dd`, run 21 |
| Hold delay cells at the tree stage | | 961 | 465 | `daf82dd`, run 21 |
| Clock buffers at the tree stage | | 2,082 `sg13g2_buf_16`, 27 `sg13g2_buf_8`, 453 dummy loads | 2,848 `sg13g2_buf_2`, 344 `sg13g2_buf_4`, 151 `sg13g2_buf_8`, 71 `sg13g2_buf_16` | `daf82dd`, run 21 |
| Data slew, slow, extracted | at most 0.97 ns | 2.107 ns on the final layout | 159 pins over after four ECO rounds, worst 1.73 ns | `daf82dd` and `b1648d3`, run 21 |
| Sign-off | `SIGNOFF PASS` | pass | run 19 failed `clocks`, `electrical` and the floorplan check | run 19 |

Run 19's flow did not survive as commits; its changes are in `769bbfb`, and its figures are
recorded in `runs/09_clock_power.rst`. Runs 20 to 23 are in `runs/10_release_1_2.rst`.
Until 1.2 is signed off, `views/` and `runs/signoff.csv` stay those of release 1.1, and a
`make signoff` of the present flow fails at least the `rebuilt` and `record` checks, which
compare with them.

## Targets and results of release 1.1

Run 13 is the flow of commit `4dcc55c`. Its stages up to detailed routing are those of run 10
(commit `c7c1067`, the same stage inputs, and a clean build of them gave the same databases).
Its ECO repeats run 12's three rounds of repair; the fourth, whose timing judgement is run
12's clean one, returns the pin cells to their bands, the fifth repairs what that moved, and
the sixth finds the database clean. The figures below are sign-off's on
run 13's final GDS (DRC as at a release, without the kit's extra rules, which ran clean on run
06), from the `make signoff` of a clean checkout of `71d8f02`.

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Depth throughput, `bench_cycles_per_pixel` | at most 4.0 | 4.0 | `71d8f02`, run 13 |
| Throughput with 30% ready-low bursts, `bench_stall_throughput_pct` | at least 70 | 73.1, bit-exact | `71d8f02`, run 13 |
| Bench runs on the RTL, and on the synthesized and final netlists | all pass | 13 of 13, gate-level 20 of 20 | `71d8f02`, run 13 |
| Line and branch coverage | 90% | 99.85%, 99.63% | `71d8f02`, run 13, and CI |
| Mutants caught, all and control logic | 85%, 70% | 96.7%, 95.0% | `71d8f02`, run 13 |
| Synthesized cells, ABC's buffers included (sign-off's `synth_cells`) | at most 93,000, 1.5 times the locked `cells` of 62,000 | 80,206 | `71d8f02`, run 13 |
| Synthesized logic cells, without buffers (`logic_cells`) | about 31,000 planned | 41,308 | `71d8f02`, run 13 |
| Placed cells, with scan, tree, repair and diodes (`placed_cells`) | no limit | 61,330, 61.3% utilization | `71d8f02`, run 13 |
| Die outline, fixed at RTL freeze | 2,356.80 x 1,583.82 um | held | `71d8f02`, run 13 |
| Setup, every mode, slow corner | 0 ns | +0.138 ns (func) | `71d8f02`, run 13 |
| Hold, every mode and corner | 0 ns | +0.031 ns (shift, func and capture, fast) | `71d8f02`, run 13 |
| Clock-pin slew at typical | 150 ps | 77.9 ps | `71d8f02`, run 13 |
| Registers on port paths near the mean clock arrival | sign-off's `clocks` check | pass, 384 ps of port skew against 500 | `71d8f02`, run 13 |
| Slew and capacitance at SRAM pins | Liberty limits | all within, worst input 0.164 ns (ECO's report), worst output 14.8 fF | `71d8f02`, run 13 |
| Slew, capacitance and fanout elsewhere | Liberty limits | all within, worst slew 2.107 ns against 2.507 ns | `71d8f02`, run 13 |
| Power on the sustained workload, typical | | 33.9 mW (19.5 mW clock, 0.27 mW in the SRAMs by their Liberty view) | `71d8f02`, run 13 |
| Static IR drop per rail | 3% | 0.37% (4.48 mV) | `71d8f02`, run 13 |
| Antennas, routing, DRC, LVS | clean | clean | `71d8f02`, run 13 |
| Hand-off views rebuilt equal to `views/` | sign-off's `rebuilt` check | pass | `71d8f02`, run 13 |
| Scan | 8 chains within one flop | 8 chains of 702 and 703, shift simulated on the final layout | `71d8f02`, run 13 |
| Control outputs known after reset, final netlist | no unknown | all known | `71d8f02`, run 13 |
| SRAM pin band on the final layout (`check-floorplan`) | within 60 um of the pin | all within, worst input 54.3 um, worst output 54.5 um | `71d8f02`, run 13 |
| Clock tree at the slow corner, the flow's own extraction (`6_final_clock.rpt`) | | insertion 2.49 to 3.38 ns, register skew 0.89 ns | `71d8f02`, run 13 |

The plan estimated 31,000 cells. The design needs 41,308 logic cells at 16 lanes, and 16
lanes are needed for four cycles per pixel. Sign-off's size check counts every synthesized
cell, ABC's buffers included, against 1.5 times the locked `cells` setting, and does not
bound the placed cells, which include the buffers that the flow removes after synthesis and
rebuilds in repair. `runs/01_first_synthesis.rst` gives the count by unit.

Known weaknesses:

- The SRAM pin bands are kept by a repair at the end, not at their cause. Placement fills the
  bands with other cells, and the legalizations of the clock tree, global routing and the
  ECO move leaf buffers and read-data registers along them, up to 110 um from their pins.
  An ECO round of its own returns them (60 in run 13). An exclusive region over the bands'
  leaf rows from global placement on kept every pin cell in its band through global
  routing and three ECO rounds in run 22, without the `GRT-0232` of the three trials of
  release 1.0 (`runs/07_closure.rst`), but its setup fell to -2.011 ns by the third ECO
  round, so the return round stays (`runs/10_release_1_2.rst`).
- Setup closes with 138 ps and hold with 31 ps at sign-off in release 1.1. The ECO stops at
  its first round that is clean on extraction against goals of 20 ps.
- Data slews are over the design limit of 0.97 ns on extraction in the release 1.2 flow:
  run 21, whose flow `783f888` carries, left 159 pins over it after four ECO rounds
  (1.73 ns at worst). The misses are detours: the west column's macros block Metal1 to
  Metal4, and Metal5, the only layer over them, runs east and west, so a net from one side
  of a column macro to the other goes round the column's east end. The feed chains to the
  SRAM bands run north and south through the column, and 493 nets of run 23 route more
  than two and a half times their half perimeter, 355 of them with a macro inside their pin
  box. A 400 um wire limit at placement halved the misses (run 23) but broke the placed
  pin band check, and buffers at the bays' mouths overflowed the narrow bay's mouth at
  global route (run 24), so neither is in the flow (`runs/10_release_1_2.rst`). Release
  1.1 has slews up to 2.107 ns at `sram_leaf_1372/A` against the kit's 2.507 ns (run 13).
- Scan chains are stitched by placement without regard to the macros. In run 23 the hop
  from `u_input.skid_tail[21]` (west edge, y = 919 um) to
  `u_reference.g_read_data[0].read_data[2]` (y = 1,217 um) crosses the difference memory:
  340 um of half perimeter and 2.59 ns on extraction.
- The strict reading of the antenna rule, in which only a diode joined at or below a layer
  protects a gate, found 84 markers at 18 SRAM input gates in run 08 (worst ratio 225.5
  against 200) with an edited copy of the kit's deck. That copy is no longer part of the
  project, and no check covers that reading now. Every SRAM input is driven through a leaf
  buffer a few microns away with a diode beside it since run 10, which should leave little
  metal on those nets, but this was not measured.
- The tree's upper levels reach 4,000 um with one `sg13g2_buf_16` a stage, and six of their
  inputs are over the flow's 0.75 ns at the tree stage (0.91 ns at worst, run 21), within
  the 0.97 ns limit (review row R33). Global routing puts antenna diodes on these long
  nets, up to five beside the eight buffers of a net; sign-off counts fanout without them,
  and the ECO does so since run 21.
- Release 1.1's clock tree has insertion delays of 2.49 to 3.38 ns and 0.89 ns of register
  skew on the final layout, and the clock takes 19.5 of 33.9 mW (run 13). Release 1.2's
  tree addresses it and is not signed off yet.
- The RTL assertions can fire from a random start before reset in RTL simulation.

## Sign-off

The `signoff` command is the project's sign-off, and only its `SIGNOFF PASS` counts as signed
off. The project needs it installed to sign off. `make signoff` builds the design up to the
GDS and the hand-off views, runs the command on them, then the project's own checks of the
final layout: the scan shift through every chain, the four-state reset check of the final
netlist, the floorplan and SRAM pin checks and the clock report. It fails when any of them
fails. The design is flat, so flat timing across a hierarchy does not apply.

From RTL to the GDS the flow takes about three hours on 8 threads (6 for the clock tree):
synthesis, floorplan and placement 14 minutes, clock tree 2, global route 11 and detailed
route 17 (run 10), then the ECO 130 minutes in six rounds (54, 18, 12, 33 for the return of
the pin cells, 11 and 1) and the final stage with the GDS 5 (run 13). The views take about 3
minutes, the sign-off command 17 with DRC, LVS and the RTL equivalence, and the own checks
about 1. All stages run on a fixed thread count, and a clean build reproduced run 10's
databases exactly through detailed routing; run 13's fourth round gave the same database as
a trial of it on 6 threads. `runs/signoff.csv` and the views under `views/` come from a
sign-off of that trial's final database, whose SHA-1 equals run 13's `6_final.odb`.

A `make signoff` from a clean checkout of `71d8f02`, with `build/` holding run 13's stages,
took 21.0 minutes on 8 threads: the views about 3, the sign-off command 17 (DRC the longest
part) and the own checks 1. It printed `SIGNOFF PASS etamine_sld: 30 passed; not applicable:
lock, frozen, levels, faults` (the `lock` check compares the locked limits with their source
only where that source sits beside the checkout, as in the working checkout, where
`signoff run --only lock` passed on this commit), then the scan, reset and floorplan checks
passed, and make returned success.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `etamine_sld` |
| `tb/` | The self-checking top-level testbench and its run list |
| `model/` | Bit-exact Python reference model and the vector generator |
| `tests/cases/` | Generated vectors, the bad inputs of the project's own checks and their generators |
| `constraints/` | SDC for the `func`, `shift` and `capture` modes, and for the flow |
| `flow/` | ORFS configuration, floorplan generator, Tcl hooks, ECO and hand-off views |
| `scripts/` | Floorplan, scan shift, four-state reset, power feed points and view checks |
| `views/` | The abstract and the timing models, generated by `make views-commit` |
| `signoff/` | Sign-off configuration, the locked limits and the open items |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table, run records, the layout picture and `signoff.csv` |

## Tools

The build needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy,
and the `signoff` command.

## Use

    make check-function     # lock, design, bench, coverage and mutants through signoff
    make place              # synthesis, floorplan and placement with scan (8 threads)
    make groute             # global route trial: overflow and timing on route estimates
    make cts                # clock tree and its report
    make route              # global and detailed route
    make eco                # ECO rounds on the extracted routed database, until one is clean
    make final              # metal fill, final netlist, GDS and the clock report
    make signoff            # all of the above, the sign-off command and the own checks
    make views              # GDS, LEF, Liberty at three corners, netlist, SPEF, SDC, read back
    make views-commit       # the same, then the LEF and Liberty copied into views/
    make check-place        # constraints, legality, macros and supplies of the placed design
    make check-early        # signoff's early run on the placed database
    make check-floorplan    # floorplan, SRAM pin band and scan targets of the placed design
    make check-scan         # shift simulation through every chain
    make check-reset-xprop  # four-state reset simulation in Icarus

The test command is `bash .ci/run`, which runs the function checks (coverage included), the
placement, the global route trial and the checks on the placed design, and ends with a
`ci: N passed, N failed` line, and installs Icarus Verilog where it is missing. From a
clean checkout of `783f888` with CI=true and an empty HOME it took 22 minutes on this
machine with nothing else running and gave 8 passed, 0 failed; the commits after it change
documents only. On `9cbb78d`, whose placement had the 400 um wire limit, `check-floorplan`
failed (`runs/10_release_1_2.rst`).
