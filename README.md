# Etamine-SLD

Etamine-SLD is the structured-light depth decoder of an in-cabin 3D camera chip. It takes
emitter-on and emitter-off pixel pairs on a 32-bit AXI4-Stream input, extracts the projected
dots, matches a 9x9 window of the dot map against a stored reference pattern over 64
disparities in 16 correlation lanes, and returns one 16-bit depth word per pixel on an
AXI4-Stream output, one pixel every four cycles at 103 MHz. It is built as a flat hard macro
in IHP SG13G2 with six SRAM macros.

![Placed layout](runs/placement.png)

The design is **not signed off**. It is placed on its floorplan with scan and routes globally
without overflow before the clock tree. The first clock tree is built, but the global route
after it overflows, so detailed routing, GDS and the full sign-off run are the next steps.
Open items are in `signoff/pending`.

## Targets and results

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Depth throughput, `bench_cycles_per_pixel` | at most 4.0 | 4.0 | `dc0fb8f`, bench `+test=workload` |
| Throughput with 30% ready-low bursts, `bench_stall_throughput_pct` | at least 70 | 73.1 | `dc0fb8f`, bench `+test=stall +seed=1` |
| Bench runs against the model | all pass | 10 of 10, 13 s | `dc0fb8f`, `make check-function` |
| Line and branch coverage | 90% | 99.85%, 99.63% | `dc0fb8f`, `make check-function` |
| Mutants caught, all and control logic | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | `dc0fb8f`, `make check-function` |
| Cells, synthesized without buffers | about 31,000 planned, 93,000 allowed | 41,313 | `7911563`, `runs/03_placement_closure.rst` |
| Core outline at 52% starting utilization, 1.5:1 | fixed at RTL freeze | 2,336.64 x 1,561.14 um, 51.9% | `6ab1f7d`, run 03 |
| Placed setup WNS, slow corner, func | no worse than -0.49 ns before routing | +0.33 ns | `6ab1f7d`, run 03 |
| Global route overflow | 0 | 0 | `6ab1f7d`, run 03 |
| Scan | 8 chains within one flop | 8 chains of 642 and 643, shift simulated | `6ab1f7d`, `make check-scan` |
| Keep-out, pin sides, layers, macro orientation | as specified | held | `6ab1f7d`, `make check-floorplan` |
| Control outputs known after an 8-cycle reset | no unknown | none, four-state netlist simulation | `6ab1f7d`, `make check-reset-xprop` |
| Clock tree, slow corner | clock-pin slew 150 ps at typical | skew 0.385 ns, 9 pins at up to 203 ps | `1d894a2`, `runs/04_first_clock_tree.rst` |
| Global route after the clock tree | 0 overflow | 183 | `1d894a2`, `runs/04_first_clock_tree.rst` |
| Setup and hold at every corner and mode, routed | 0 ns | not run yet | |
| Static IR drop per rail | 3% | not run yet | |
| DRC and LVS | clean | not run yet | |

The plan estimated 31,000 cells. The design needs 41,313 at 16 lanes, and 16 lanes are needed
for four cycles per pixel; `runs/01_first_synthesis.rst` gives the count by unit.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `etamine_sld` |
| `tb/` | The self-checking top-level testbench and its run list |
| `model/` | Bit-exact Python reference model and the vector generator |
| `tests/cases/` | Generated vectors and the bad inputs of the project's own checks |
| `constraints/` | SDC for the `func`, `shift` and `capture` modes, and for the flow |
| `flow/` | ORFS configuration, floorplan generator and Tcl hooks |
| `scripts/` | Floorplan, scan shift and four-state reset checks |
| `signoff/` | Sign-off configuration, the locked limits and the open items |
| `doc/` | Specification, interface, design review |
| `runs/` | Run table and run records |

## Tools

The build needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 with NumPy, and the
`signoff` command, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed
off.

## Use

    make check-function     # lock, design, bench, coverage and mutants through signoff
    make place              # synthesis, floorplan and placement with scan (8 threads)
    make groute             # global route trial: overflow and timing on route estimates
    make picture            # the layout picture of the placed design
    make cts                # clock tree and its report (not yet routable, see runs/04)
    make route              # global and detailed route
    make check-place        # constraints, legality, macros and supplies of the placed design
    make check-early        # signoff's early run on the placed database
    make check-floorplan    # floorplan and scan targets of the placed design
    make check-scan         # shift simulation through every chain
    make check-reset-xprop  # four-state reset simulation in Icarus

The test command is `bash .ci/run`, which runs the checks above, the placement and the
global route trial, and ends with a `ci: N passed, N failed` line. From a clean checkout
of `6ab1f7d` it took 19 minutes and gave 8 passed, 0 failed, with the same placed and
global-route figures as run 03. The design is flat, so
flat timing across a hierarchy does not apply.
