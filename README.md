# Etamine-SLD

Etamine-SLD is the structured-light depth decoder of an in-cabin 3D camera chip. It takes
emitter-on and emitter-off pixel pairs on a 32-bit AXI4-Stream input, extracts the projected
dots, matches a 9x9 window of the dot map against a stored reference pattern over 64
disparities in 16 correlation lanes, and returns one 16-bit depth word per pixel on an
AXI4-Stream output, one pixel every four cycles at 103 MHz. It is built as a flat hard macro
in IHP SG13G2 with six SRAM macros.

![Routed layout, run 08](runs/layout.png)

The design is **not signed off**. The full sign-off has run on a routed GDS in every mode and
corner. In run 08 every check passes except `electrical`, where SRAM input pins exceed their
own slew limit and a few SRAM outputs their capacitance limit. Two of the project's own
checks also fail on the final layout: the four-state reset check, because four scan outputs
are unknown after reset, and the strict antenna check of the GDS. Open items are in
`signoff/pending`, and `runs/06_first_signoff.rst` gives the runs, causes and next fixes.

The RTL is frozen at commit `7911563`, with a die of 2,356.80 x 1,583.82 um (3.7327 mm2)
from the 52% starting utilization (`doc/specification.rst`, RTL freeze).

## Targets and results

Figures of run 08 are from commit `3b77507`, `make final` and `signoff run` on the final
GDS (DRC in a run of its own, as at a release, without the kit's extra rules; those ran clean
on run 06).

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Depth throughput, `bench_cycles_per_pixel` | at most 4.0 | 4.0 | `3b77507`, run 08 |
| Throughput with 30% ready-low bursts, `bench_stall_throughput_pct` | at least 70 | 73.1 | `3b77507`, run 08 |
| Bench runs on the RTL, and on the synthesized and final netlists | all pass | 13 of 13, gate-level 20 of 20 | `3b77507`, run 08 |
| Line and branch coverage | 90% | 99.85%, 99.63% | `3b77507`, run 08, and CI |
| Mutants caught, all and control logic | 85%, 70% | 96.7%, 95.0% | `3b77507`, run 08 |
| Cells, synthesized without buffers | about 31,000 planned | 41,308 | `3b77507`, run 08 |
| Placed cells | at most 62,000 | 56,954, 59.8% utilization | `3b77507`, run 08 |
| Die outline, fixed at RTL freeze | 2,356.80 x 1,583.82 um | held | `3b77507`, run 08 |
| Setup, every mode, slow corner | 0 ns | +0.033 ns (func) | `3b77507`, run 08 |
| Hold, every mode and corner | 0 ns | +0.048 ns | `3b77507`, run 08 |
| Clock-pin slew at typical | 150 ps | 60.9 ps | `3b77507`, run 08 |
| Registers on port paths near the mean clock arrival | sign-off's `clocks` check | pass, 313 ps of port skew | `3b77507`, run 08 |
| Slew and capacitance at SRAM pins | Liberty limits | 103 pins over slew (1.13 ns against 0.595), 7 over 64 fF | `3b77507`, run 08 |
| Power on the sustained workload, typical | | 32.4 mW (18.1 mW clock, 0.27 mW in the SRAMs by their Liberty view) | `3b77507`, run 08 |
| Static IR drop per rail | 3% | 0.34% (4.05 mV) | `3b77507`, run 08 |
| Antennas (check_antennas), routing, DRC, LVS | clean | clean | `3b77507`, run 08 |
| Strict antenna deck on the GDS | no marker | 84 markers at 18 SRAM input gates, worst ratio 225.5 against 200 | `3b77507`, run 08 |
| Scan | 8 chains within one flop | 8 chains of 702 and 703, shift simulated on the final layout | `3b77507`, run 08 |
| Control outputs known after reset, final netlist | no unknown | `scan_out[3:0]` unknown | `3b77507`, run 08 |
| Clock tree at the slow corner, the flow's own extraction (`6_final_clock.rpt`) | | insertion 2.20 to 3.16 ns, register skew 0.95 ns, 60% utilization | `3b77507`, run 08 |

The plan estimated 31,000 cells. The design needs 41,308 at 16 lanes, and 16 lanes are needed
for four cycles per pixel. `runs/01_first_synthesis.rst` gives the count by unit.

Known weaknesses: the stream and BIST port registers are not placed at their pins (some lie
over 1 mm away), several reference read-data registers are not at their macro's pins, and
the RTL assertions can fire from a random start before reset in RTL simulation.

## Sign-off

The `signoff` command is the project's sign-off, and only its `SIGNOFF PASS` counts as signed
off. `make signoff` builds the design up to the GDS, runs the command on it, then the
project's own checks of the final layout: the scan shift through every chain, the four-state
reset check of the final netlist, the strict antenna deck on the GDS and the clock report.
The design is flat, so flat timing across a hierarchy does not apply.

From RTL to the GDS the flow takes about 55 minutes on 8 threads: synthesis 1 minute,
floorplan 1, placement 10, clock tree 2, global route 5, detailed route 14, and the two ECO
rounds with the final stage and the GDS 22 (run 08). The sign-off command takes about 10
minutes without DRC, and DRC 13 minutes as at a release (2 hours with the kit's extra rules,
run 06). The own checks on the final layout take about 15 minutes, most of it in the strict
antenna deck. A single `make signoff` from a clean checkout has not been timed end to end;
these are the stage times of one checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `etamine_sld` |
| `tb/` | The self-checking top-level testbench and its run list |
| `model/` | Bit-exact Python reference model and the vector generator |
| `tests/cases/` | Generated vectors, the bad inputs of the project's own checks and their generators |
| `constraints/` | SDC for the `func`, `shift` and `capture` modes, and for the flow |
| `flow/` | ORFS configuration, floorplan generator, Tcl hooks, ECO and hand-off views |
| `scripts/` | Floorplan, scan shift, four-state reset, power feed points and antenna checks |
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
    make eco                # two ECO rounds on the extracted routed database
    make final              # metal fill, final netlist, GDS and the clock report
    make signoff            # all of the above, the sign-off command and the own checks
    make views              # LEF, Liberty at three corners, netlist, SPEF and SDC
    make check-place        # constraints, legality, macros and supplies of the placed design
    make check-early        # signoff's early run on the placed database
    make check-floorplan    # floorplan and scan targets of the placed design
    make check-scan         # shift simulation through every chain
    make check-reset-xprop  # four-state reset simulation in Icarus
    make check-antenna      # the strict antenna deck on the final GDS

The test command is `bash .ci/run`, which runs the function checks (coverage included), the
placement, the global route trial and the checks on the placed design, and ends with a
`ci: N passed, N failed` line. From a clean checkout of `3b77507` it took 19 minutes and gave
8 passed, 0 failed.
