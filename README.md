# Etamine-SLD

Etamine-SLD is the structured-light depth decoder of an in-cabin 3D camera chip. It takes
emitter-on and emitter-off pixel pairs on a 32-bit AXI4-Stream input, extracts the projected
dots, matches a 9x9 window of the dot map against a stored reference pattern over 64
disparities in 16 correlation lanes, and returns one 16-bit depth word per pixel on an
AXI4-Stream output, one pixel every four cycles at 103 MHz. It is built as a flat hard macro
in IHP SG13G2 with six SRAM macros.

![Routed layout of release 1.3, run 32](runs/layout.png)

Release 1.3 is commit `50b3665` (local tag `v1.3`, `doc/release.rst`), and it is **signed
off**. It holds the BIST mend of `fe1ec3a` in `rtl/sld_bist.sv`: BIST requests and
`bist_dout` now work through a pulse on `rst_n` while BIST is active, and the bench's
`bist_reset` run, which fails on release 1.2's RTL, passes on it (`runs/11_bist_reset.rst`).
Its layout is a new run of the whole flow (run 32, `runs/12_mouth_corridor.rst`), with two
floorplan changes and one in the ECO: a placement blockage keeps the corridor east of the
map memory's end free of cells, and the outline stays at its frozen size whatever the
netlist's own area. A stage after the ECO removes the antenna diodes that repeaters leave on
nets over the slew limit. No metal-only ECO or patch was made for the mend, so none is kept.
The views under `views/` and `runs/signoff.csv` are run 32's.

Release 1.2 (`5222ead`) loses BIST requests and reloads `bist_dout` without a read while
`rst_n` is low in BIST, and release 1.3 replaces it. Release 1.1 is commit `71d8f02` and
stays buildable from it.

The RTL was frozen at commit `7911563`, with a die of 2,356.80 x 1,583.82 um (3.7327 mm2)
from the 52% starting utilization (`doc/specification.rst`, RTL freeze). The BIST mend of
`fe1ec3a` is its only change since, and keeps the outline.

## Targets and results of release 1.3

Figures are sign-off's on run 32's final layout (slow corner for setup and slews, fast for
hold, typical for power on the sustained workload), unless the row names another report.

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Depth throughput, `bench_cycles_per_pixel` | at most 4.0 | 4.0 | `v1.3`, run 32 |
| Throughput with 30% ready-low bursts, `bench_stall_throughput_pct` | at least 70 | 73.1, bit-exact | `v1.3`, run 32 |
| Bench runs on the RTL, and on the synthesized and final netlists | all pass | 11 of 11, gate-level 22 of 22 | `v1.3`, run 32 |
| Line and branch coverage | 90% | 99.85%, 99.63% | `v1.3`, run 32 |
| Mutants caught, all and control logic | 85%, 70% | 100%, 95.0% (30 of 30, 19 of 20) | `v1.3`, run 32 |
| Synthesized logic cells, buffers and ties aside (sign-off's `logic_cells`, its size check) | at most 46,500, 1.5 times the locked `cells` of 31,000 | 41,303 | `v1.3`, run 32 |
| Synthesized cells, ABC's buffers and ties included (`synth_cells`) | no limit | 80,147 | `v1.3`, run 32 |
| Placed cells, with scan, tree, repair and diodes (`placed_cells`) | no limit | 62,793, 59.6% utilization | `v1.3`, run 32 |
| Die outline, fixed at RTL freeze | 2,356.80 x 1,583.82 um | held | `v1.3`, run 32 |
| Setup, every mode, slow corner | 0 ns | +0.194 ns (func) | `v1.3`, run 32 |
| Hold, every mode and corner | 0 ns | +0.045 ns (shift, func and capture, fast) | `v1.3`, run 32 |
| Clock-pin slew at typical | 150 ps | 99.8 ps | `v1.3`, run 32 |
| Registers on port paths near the mean clock arrival | sign-off's `clocks` check, 0.5 ns in func | pass, 0.317 ns at slow | `v1.3`, run 32 |
| Data slew, all modes and corners | 0.97 ns (design limit) | 0.844 ns at slow (`wire10630/A`) | `v1.3`, run 32 |
| Capacitance at SRAM pins, fanout | Liberty limits | all within, worst 14.8 fF at an SRAM output, fanout 8 of 8 | `v1.3`, run 32 |
| Clock power (`clock_power_mw`) | at most 10.0 mW | 8.47 mW | `v1.3`, run 32 |
| Power on the sustained workload, typical (`power_mw`) | at most 26.0 mW | 22.67 mW (0.27 mW in the SRAMs by their Liberty view) | `v1.3`, run 32 |
| Static IR drop per rail | 3% | 0.20% VDD, 0.23% VSS | `v1.3`, run 32 |
| Antennas, routing, DRC, LVS | clean | clean | `v1.3`, run 32 |
| Hand-off views rebuilt equal to `views/` | sign-off's `rebuilt` check | pass | `v1.3`, run 32 |
| Scan | 8 chains within one flop | 8 chains of 702 and 703, shift simulated on the final layout | `v1.3`, run 32 |
| Control outputs known after reset, final netlist | no unknown | all known | `v1.3`, run 32 |
| SRAM pin band on the final layout (`check-floorplan`) | within 60 um of the pin | all within, worst input 41.1 um, worst output 50.7 um | `v1.3`, run 32 |
| Clock tree at the slow corner, the flow's own extraction (`6_final_clock.rpt`) | | insertion 2.35 to 3.18 ns, register skew 0.83 ns | `v1.3`, run 32 |

The plan estimated 31,000 cells. The design needs about 41,300 logic cells at 16 lanes, and
16 lanes are needed for four cycles per pixel. Sign-off's size check bounds the synthesized
cells without buffers and ties (`logic_cells`) at 1.5 times the locked `cells` setting of
31,000, which is 46,500. It bounds neither the synthesized cells with ABC's buffers
(`synth_cells`) nor the placed cells, which include the buffers that the flow removes after
synthesis and rebuilds in repair. `runs/01_first_synthesis.rst` gives the count by unit.

## Release 1.3 against releases 1.2 and 1.1

Figures are sign-off's on the final layout unless the row names the flow's own report.
Release 1.3 is run 32 (`runs/12_mouth_corridor.rst`), release 1.2 run 26
(`runs/10_release_1_2.rst`), release 1.1 run 13.

| Figure | Goal | Release 1.1 (run 13) | Release 1.2 (run 26) | Release 1.3 (run 32) |
|---|---|---|---|---|
| Clock power (`clock_power_mw`) | at most 10.0 mW | 19.5 mW | 8.10 mW | 8.47 mW |
| Power (`power_mw`) | at most 26.0 mW | 33.9 mW | 22.45 mW | 22.67 mW |
| Insertion at slow, registers, tree stage (`4_cts_clock.rpt`) | | 2.77 to 3.39 ns | 2.64 to 3.17 ns | 2.69 to 3.17 ns |
| Insertion at slow, registers, final layout (`6_final_clock.rpt`) | | 2.49 to 3.38 ns | 2.26 to 3.34 ns | 2.35 to 3.18 ns |
| Register skew at slow, tree stage | | 0.62 ns | 0.526 ns | 0.486 ns |
| Register skew at slow, final layout (`6_final_clock.rpt`) | | 0.89 ns | 1.077 ns | 0.826 ns |
| Port-register skew at slow (sign-off's `clocks`) | at most 0.5 ns | 0.384 ns | 0.468 ns | 0.317 ns |
| Clock-pin slew at typical | at most 150 ps | 77.9 ps | 88.7 ps | 99.8 ps |
| Hold delay cells, tree stage | | 961 | 463 | 514 |
| Hold delay cells, final layout (off the clock network) | | not counted | 1,085 | 893 |
| Clock buffers by size, final layout (`scripts/clock_cells.tcl`) | | | 2,848 `sg13g2_buf_2`, 344 `sg13g2_buf_4`, 151 `sg13g2_buf_8`, 73 `sg13g2_buf_16`; 108 clock gates; 258.6 mm of clock nets | 3,026 `sg13g2_buf_2`, 346 `sg13g2_buf_4`, 147 `sg13g2_buf_8`, 82 `sg13g2_buf_16`; 108 clock gates; 267.2 mm of clock nets |
| Worst data slew at slow | at most 0.97 ns | 2.107 ns (`sram_leaf_1372/A`, against the kit's 2.507) | 0.881 ns (`pocket_feeds_40113624/A`) | 0.844 ns (`wire10630/A`) |
| Placed cells (`placed_cells`) | | 61,330 | 62,955 | 62,793 |
| Cell area | | 995,213 um2 | 943,118 um2 | 933,041 um2 |
| Setup, every mode | 0 ns | +0.138 ns | +0.069 ns | +0.194 ns |
| Hold, every mode and corner | 0 ns | +0.031 ns | +0.030 ns | +0.045 ns |
| Static IR drop per rail | 3% | 0.37% | 0.21% | 0.23% |
| Sign-off | `SIGNOFF PASS` | pass | pass | pass |

Release 1.1's full table of targets is in the README of `71d8f02`.

Known weaknesses:

- The SRAM pin bands are kept by a repair at the end, not at their cause. Placement fills the
  bands with other cells, and the legalizations of the clock tree, global routing and the
  ECO move leaf buffers and read-data registers along them, up to 110 um from their pins.
  An ECO round of its own returns them (60 in run 13, 9 in run 26, 6 in run 32). An exclusive region over
  the bands' leaf rows from global placement on kept every pin cell in its band through
  global routing and three ECO rounds in run 22, without the `GRT-0232` of the three trials
  of release 1.0 (`runs/07_closure.rst`), but its setup fell to -2.011 ns by the third ECO
  round, so the return round stays (`runs/10_release_1_2.rst`).
- Setup closes with 194 ps and hold with 45 ps at sign-off in release 1.3 (69 and 30 ps in
  1.2). The ECO stops at its first round that is clean on extraction against goals of 20 ps,
  or after six rounds. Run 32 used all six, and its last round's three changes were judged
  by sign-off only.
- The ECO's hold repair can put delay cells in series on a fanout tree. In run 32's fourth
  round three `sg13g2_dlygate4sd3_1` added 3.1 ns to a path, the fifth round judged setup
  at -2.280 ns and repaired it (`runs/12_mouth_corridor.rst`). A miss like that in the last
  round would reach sign-off.
- On the flow's own extraction of the final layout the registers' clock arrivals spread over
  0.826 ns at the slow corner in release 1.3 (0.486 ns at the tree stage; 1.077 ns on 1.2's
  final layout). Hold repair at global route and in the ECO, which added 379 delay cells
  after the tree stage, absorbs it; hold closes at sign-off.
- The data slews are held by two mechanisms that act after repair: mouth buffers split
  every net across the west column's pockets (508 in run 25), and the ECO puts repeaters on
  nets that its extraction shows over 0.97 ns (37 in run 26), since repair plans on its own
  wire model. A repeater takes every load of its net but the antenna diodes, so a diode
  beside a far load keeps the driver's side long, and a stage after the ECO removes the
  diodes of nets still over 0.97 ns and routes them again (one in run 32). The worst slew on
  release 1.3's final layout is 0.844 ns.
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
- The corridor east of the map memory's end carries every net that leaves REF 2's channel,
  the map memory's pins and the middle pocket. A placement blockage keeps 70 x 259 um of it
  free of cells since release 1.3, and run 32's ECO rounds routed in 4 to 14 minutes. Run
  28, without it, did not finish its first ECO round's route in 2.5 hours. The margin there
  has not been measured beyond these runs.
- Pin positions are placed by the flow within their edge ranges in every run, so they change
  between layouts. Release 1.3's abstract moves 244 of the 285 signal pins of release 1.2's,
  by up to 408 um along their edges, so the chip must take the abstract of the release that
  it integrates.

## Sign-off

The `signoff` command is the project's sign-off, and only its `SIGNOFF PASS` counts as signed
off. The project needs it installed to sign off. `make signoff` builds the design up to the
GDS and the hand-off views, runs the command on them, then the project's own checks of the
final layout: the scan shift through every chain, the four-state reset check of the final
netlist, the floorplan and SRAM pin checks and the clock report. It fails when any of them
fails. The design is flat, so flat timing across a hierarchy does not apply.

Release 1.3's flow (run 32, 8 threads, 6 for the clock tree, beside another run) took 1
hour 47 minutes from the floorplan to the end of the own checks, with synthesis reused by
its input hash: floorplan and placement 10 minutes, clock tree 1, global route 4, detailed
route 12, the ECO 49 in six rounds (14, 11, 4 for the return of the pin cells, 9, 5 and 5),
the diode trim 4, the final stage with the GDS 4, then the views, the sign-off command
(about 15 minutes, DRC and the RTL equivalence the longest parts) and the own checks. All
stages run on a fixed thread count. Run 34, `make signoff` from a clean checkout of
`812da57` (release 1.3's RTL, constraints and flow) with an empty `build/`, took 1 hour 52
minutes, rebuilt run 32's netlists and databases with the same MD5 and its GDS but for the
header dates, and printed `SIGNOFF PASS etamine_sld: 30 passed; not applicable: lock,
frozen, levels, faults`, with the own checks passing (`runs/12_mouth_corridor.rst`).

A `make signoff` from a clean checkout of `50b3665`, with `build/` holding run 32's stages
(reused by their input hashes, so no flow stage ran again), took 20.5 minutes on 8 threads
and printed `SIGNOFF PASS etamine_sld: 30 passed; not applicable: lock, frozen, levels,
faults`; the scan shift, four-state reset and floorplan checks of the final layout passed,
and make returned success. The `lock` check compares the locked limits only where their
source sits beside the checkout, and passed in the working checkout (`doc/release.rst`).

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
    make eco                # ECO rounds on the extracted routed database, until one is clean, and the diode trim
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
checkouts of `9a6cea3` (the corridor blockage) and of `50b3665` (release 1.3), with CI=true
and an empty HOME, it took 20 minutes each on seven cores beside flow runs and gave 8
passed, 0 failed. The commits after `50b3665` change documents only.
