# Etamine-SLD

Etamine-SLD is the structured-light depth decoder of an in-cabin 3D camera chip. It takes
emitter-on and emitter-off pixel pairs on a 32-bit AXI4-Stream input, extracts the projected
dots, matches a 9x9 window of the dot map against a stored reference pattern over 64
disparities in 16 correlation lanes, and returns one 16-bit depth word per pixel on an
AXI4-Stream output, one pixel every four cycles at 103 MHz. It is built as a flat hard macro
in IHP SG13G2 with six SRAM macros.

![Routed layout of release 1.2, run 26](runs/layout.png)

Release 1.2 is commit `5222ead` (`doc/release.rst`), and it is **signed off**. It keeps the
frozen RTL and the outline of release 1.1 and changes the flow: a clock tree of the
project's own (`doc/specification.rst`, clock tree), feed buffers at the SRAM leaf groups,
the split of nets across the west column's pockets at their mouths, and the ECO's repeaters
on the extracted routes. It holds data slews to the design limit of 0.97 ns, written into
the sign-off SDC of each mode, and meets the power goals of `signoff/etamine_sld.toml`.
Release 1.1 is commit `71d8f02` and stays buildable from it; its figures are below.

Release 1.2 loses BIST requests and reloads `bist_dout` without a read while `rst_n` is low
in BIST. The RTL of `fe1ec3a` mends this in `rtl/sld_bist.sv`, and the bench's `bist_reset`
run, which fails on release 1.2's RTL, passes on it (`runs/11_bist_reset.rst`). **The
current RTL has no finished layout and is not signed off.** Its flow (run 28, from an empty
`build/`) met setup on route estimates and routed clean, but the first ECO round's detailed
route had not converged after 2.5 hours, in the corridor east of the map memory, and was
stopped. `signoff/pending` lists what stays open: the hand-off views and
`runs/signoff.csv` are still release 1.2's, and no final layout of the current RTL exists.

The RTL was frozen at commit `7911563`, with a die of 2,356.80 x 1,583.82 um (3.7327 mm2)
from the 52% starting utilization (`doc/specification.rst`, RTL freeze). The BIST mend of
`fe1ec3a` is its only change since, and keeps the outline.

## Release 1.2 against release 1.1

Figures are sign-off's on the final layout (slow corner for setup and slews, fast for
hold, typical for power on the sustained workload) unless the row names the flow's own
report. Release 1.2 is run 26 (`runs/10_release_1_2.rst`), release 1.1 run 13.

| Figure | Goal | Release 1.1 (run 13) | Release 1.2 (run 26) |
|---|---|---|---|
| Clock power (`clock_power_mw`) | at most 10.0 mW | 19.5 mW | 8.10 mW |
| Power (`power_mw`) | at most 26.0 mW | 33.9 mW | 22.45 mW |
| Insertion at slow, registers, tree stage (`4_cts_clock.rpt`) | | 2.77 to 3.39 ns | 2.64 to 3.17 ns |
| Insertion at slow, registers, final layout (`6_final_clock.rpt`) | | 2.49 to 3.38 ns | 2.26 to 3.34 ns |
| Register skew at slow, tree stage | | 0.62 ns | 0.526 ns |
| Register skew at slow, final layout (`6_final_clock.rpt`) | | 0.89 ns | 1.077 ns |
| Port-register skew at slow (sign-off's `clocks`) | at most 0.5 ns | 0.384 ns | 0.468 ns |
| Clock-pin slew at typical | at most 150 ps | 77.9 ps | 88.7 ps |
| Hold delay cells, tree stage | | 961 | 463 |
| Hold delay cells, final layout (off the clock network) | | not counted | 1,085 |
| Clock buffers by size, tree stage | | 2,082 `sg13g2_buf_16`, 27 `sg13g2_buf_8`, 453 dummy loads | 2,848 `sg13g2_buf_2`, 344 `sg13g2_buf_4`, 151 `sg13g2_buf_8`, 71 `sg13g2_buf_16`, no dummy load |
| Clock buffers by size, final layout (`scripts/clock_cells.tcl`) | | | 2,848 `sg13g2_buf_2`, 344 `sg13g2_buf_4`, 151 `sg13g2_buf_8`, 73 `sg13g2_buf_16`; 108 clock gates; 258.6 mm of clock nets |
| Worst data slew at slow | at most 0.97 ns | 2.107 ns (`sram_leaf_1372/A`, against the kit's 2.507) | 0.881 ns (`pocket_feeds_40113624/A`) |
| Placed cells (`placed_cells`) | | 61,330 | 62,955 |
| Cell area | | 995,213 um2 | 943,118 um2 |
| Setup, every mode | 0 ns | +0.138 ns | +0.069 ns |
| Hold, every mode and corner | 0 ns | +0.031 ns | +0.030 ns |
| Static IR drop per rail | 3% | 0.37% | 0.21% |
| Sign-off | `SIGNOFF PASS` | pass | pass |

A `make signoff` from a clean checkout of `5222ead`, with `build/` holding run 26's stages
(built from an empty `build/`, reused by their input hashes), took 25.9 minutes on 8
threads and printed `SIGNOFF PASS etamine_sld: 30 passed; not applicable: lock, frozen,
levels, faults`; the scan shift, four-state reset and floorplan checks of the final layout
passed, and make returned success. `doc/release.rst` gives the run in full. A `make signoff`
from a clean checkout of `80ae66e` (the same flow, with release 1.1's views) and an empty
`build/` (run 27) took 140 minutes and rebuilt a `6_final.odb` with the SHA-1 of run 26's.
No `make signoff` of `5222ead` itself from an empty `build/` has run yet.

The ECO of run 26 ran six
rounds and the last found the database clean: slew pins over 0.97 ns fell from 109 to 0,
and every SRAM pin cell ended within 60 um of its pin (`check-floorplan`).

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
| Synthesized logic cells, buffers and ties aside (sign-off's `logic_cells`, its size check) | at most 46,500, 1.5 times the locked `cells` of 31,000 | 41,308 | `71d8f02`, run 13 |
| Synthesized cells, ABC's buffers and ties included (`synth_cells`) | no limit | 80,206 | `71d8f02`, run 13 |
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
lanes are needed for four cycles per pixel. Sign-off's size check bounds the synthesized
cells without buffers and ties (`logic_cells`) at 1.5 times the locked `cells` setting of
31,000, which is 46,500. It bounds neither the synthesized cells with ABC's buffers
(`synth_cells`) nor the placed cells, which include the buffers that the flow removes after
synthesis and rebuilds in repair. `runs/01_first_synthesis.rst` gives the count by unit.

Known weaknesses:

- The SRAM pin bands are kept by a repair at the end, not at their cause. Placement fills the
  bands with other cells, and the legalizations of the clock tree, global routing and the
  ECO move leaf buffers and read-data registers along them, up to 110 um from their pins.
  An ECO round of its own returns them (60 in run 13, 9 in run 26). An exclusive region over
  the bands' leaf rows from global placement on kept every pin cell in its band through
  global routing and three ECO rounds in run 22, without the `GRT-0232` of the three trials
  of release 1.0 (`runs/07_closure.rst`), but its setup fell to -2.011 ns by the third ECO
  round, so the return round stays (`runs/10_release_1_2.rst`).
- Setup closes with 69 ps and hold with 30 ps at sign-off in release 1.2 (138 and 31 ps in
  1.1). The ECO stops at its first round that is clean on extraction against goals of 20 ps.
- The port registers' clock arrivals lie within 0.468 ns of the mean at the slow corner in
  release 1.2, against sign-off's 0.5 ns (0.384 ns in 1.1).
- On the flow's own extraction of the final layout the registers' clock arrivals spread over
  1.077 ns at the slow corner in release 1.2 (0.526 ns at the tree stage; 0.89 ns on 1.1's
  final layout). Hold repair at global route and in the ECO, which added 622 delay cells
  after the tree stage, absorbs it; hold closes at sign-off.
- The data slews are held by two mechanisms that act after repair: mouth buffers split
  every net across the west column's pockets (508 in run 25), and the ECO puts repeaters on
  nets that its extraction shows over 0.97 ns (37 in run 26), since repair plans on its own
  wire model. Nets that the global router takes round the crowded corridor east of the
  column are longer than their estimates; the worst slew on the final layout, 0.881 ns, is
  the input of a mouth buffer there.
- The ECO's hold repair puts delay cells at the port end of south-edge inputs whose input
  buffers stand up to 940 um away; the ECO's repeaters then take those wires off them
  (run 26, rounds 2 to 5).
- The strict reading of the antenna rule, in which only a diode joined at or below a layer
  protects a gate, found 84 markers at 18 SRAM input gates in run 08 (worst ratio 225.5
  against 200) with an edited copy of the kit's deck. That copy is no longer part of the
  project, and no check covers that reading now. Every SRAM input is driven through a leaf
  buffer a few microns away with a diode beside it since run 10, which should leave little
  metal on those nets, but this was not measured.
- The tree's upper levels reach 4,000 um with one `sg13g2_buf_16` a stage, and nine of their
  inputs are over the flow's 0.75 ns at the tree stage (0.91 ns at worst, run 26), within
  the 0.97 ns limit (review row R33). Global routing puts antenna diodes on these long
  nets, up to five beside the eight buffers of a net; sign-off counts fanout without them,
  and the ECO does so since run 21.
- The RTL assertions can fire from a random start before reset in RTL simulation.
- The corridor east of the map memory, between the west column's south and middle pockets
  (x 790 to 850 um, y 440 to 700 um), has little routing margin, since it carries the nets
  that go round the map memory between the pockets. Run 26's ECO rounds routed it in 10 to
  21 minutes, but run 28's first ECO round, on the netlist of the BIST mend, still had 79
  violations after 2.5 hours of detailed routing, and trials on copies put most of the
  router's markers there. Spreading the mouth buffers did not cure it (run 29,
  `runs/11_bist_reset.rst`).

## Sign-off

The `signoff` command is the project's sign-off, and only its `SIGNOFF PASS` counts as signed
off. The project needs it installed to sign off. `make signoff` builds the design up to the
GDS and the hand-off views, runs the command on them, then the project's own checks of the
final layout: the scan shift through every chain, the four-state reset check of the final
netlist, the floorplan and SRAM pin checks and the clock report. It fails when any of them
fails. The design is flat, so flat timing across a hierarchy does not apply.

Release 1.2's flow (run 26, 8 threads, 6 for the clock tree, beside other runs) took 2
hours 17 minutes from RTL to the end of sign-off: synthesis and floorplan 1 minute,
placement 15, clock tree 1, global route 9, detailed route 17, the ECO 65 in six rounds
(21, 11, 10, 11 for the return of the pin cells, 11 and 1), the final stage with the GDS 5,
then the views, the sign-off command (about 20 minutes, DRC and the RTL equivalence the
longest parts) and the own checks. Release 1.1's flow, below, took longer in its ECO.

From RTL to the GDS the flow of release 1.1 takes about three hours on 8 threads (6 for the clock tree):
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
`ci: N passed, N failed` line, and installs Icarus Verilog where it is missing. From clean
checkouts of `9c01ab6`, which holds the BIST mend and the `bist_reset` run, and of
`3db8856`, with CI=true and an empty HOME, it took 25 minutes each on seven cores beside
flow runs and gave 8 passed, 0 failed. The commits after `3db8856` change documents and
`signoff/pending` only. On `9cbb78d`, whose placement had the 400 um wire limit,
`check-floorplan` failed (`runs/10_release_1_2.rst`).
