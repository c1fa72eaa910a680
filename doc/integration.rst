Integration
===========

Etamine-SLD is delivered as a flat hard macro of 2,356.80 x 1,583.82 um with a single clock,
``clk``, at 103 MHz (9.71 ns). Its signals use Metal1 to Metal5, and its supply pins are the
TopMetal1 straps. TopMetal2 belongs to the chip. The 220 x 220 um keep-out at the northeast
corner holds no cells and no routing of the block on any layer, so that the chip can place
its process and temperature monitor there.

Views
-----

We build the views with ``make views`` from the routed database of the flow's final stage
(``6_final.odb``) and its extracted parasitics. They are written to ``build/views/``, and the
logs of the OpenROAD sessions and of the read-backs go to ``build/views/logs/``. The abstract
and the three timing models are also kept in ``views/``. ``make views-commit`` copies them
there once the read-backs have passed, and sign-off holds the copies to the ones just built.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - View
     - File
     - How it is made
   * - Layout
     - ``etamine_sld.gds``
     - The final stage's ``6_final.gds``, which has the SRAM layouts merged
   * - Abstract
     - ``etamine_sld.lef``
     - ``write_abstract_lef``, with its obstructions replaced as described below
   * - Netlist
     - ``etamine_sld.v``
     - ``write_verilog`` without supply ports, fill cells and decap cells
   * - Constraints
     - ``etamine_sld_func.sdc``, ``etamine_sld_shift.sdc``, ``etamine_sld_capture.sdc``
     - Each mode's SDC from ``constraints/`` read on the final database and written flat by
       ``write_sdc``
   * - Parasitics
     - ``etamine_sld.spef``
     - ``extract_parasitics`` with the kit's OpenRCX rules and sign-off's via resistances
   * - Timing models
     - ``etamine_sld_slow.lib``, ``etamine_sld_typ.lib``, ``etamine_sld_fast.lib``
     - ``write_timing_model`` on the parasitics of the corner, one corner per OpenROAD session

The models are written at the kit's three corners, with wire capacitance scaled as in
sign-off. The SRAM macros have no fast view at -40 C, so their -55 C view is used in the fast
model.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - Corner
     - Standard cells
     - SRAM macros
     - Wire capacitance
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - 1.12 x extracted
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - as extracted
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - 0.88 x extracted

A copy of a final database can stand in for the flow's own, for example while the flow runs:

.. code-block:: shell

   make views views_ready= views_odb=COPY/6_final.odb views_gds=COPY/6_final.gds views_dir=build/views_dev

Read-back
~~~~~~~~~

``make views`` reads every view back with the tool that the chip's flow uses, and fails on
any problem. A check passes only when it prints its last line. A warning, an error, a
crash or a time-out fails it.

.. list-table::
   :header-rows: 1
   :widths: 18 27 55

   * - View
     - Read by
     - Checked
   * - Layout
     - KLayout
     - A single top cell of the die's size, both SRAM layouts merged, no shape in the
       keep-out besides the cell boundary
   * - Abstract
     - OpenROAD, after the kit's ``sg13g2_tech.lef``
     - Size equal to the die, signal pins on the die's edges on Metal1 to Metal5, ``VDD``
       and ``VSS`` on TopMetal1 only, obstructions on Metal1 to Metal5, nothing on TopMetal2,
       no pin or obstruction in the keep-out
   * - Netlist
     - ``scripts/views_check_pins.py``, with the abstract
     - Every port of the module is a signal pin of the abstract with the same direction,
       and every signal pin is a port
   * - Timing models
     - OpenSTA, with the netlist and the kit's libraries of the corner
     - The cell is found in a library of the corner's name, at the corner's voltage and
       temperature, its pins equal the netlist's ports, and it has setup, hold and
       clock-to-output arcs
   * - Constraints and parasitics
     - OpenSTA, with the netlist at the typical corner
     - No ``source`` and no ``$`` outside braces in the SDC, every net's driver annotated
       from the SPEF, and the worst setup and hold slack printed

The cases in ``tests/cases/views/`` show that the checks see a fault. Each carries one, and
the target fails unless the check rejects it with the message for that fault:

- a layout with metal in the keep-out, and one with an SRAM cell left empty,
- a signal pin on TopMetal2,
- an obstruction and a ``VDD`` strap in the keep-out,
- an abstract of the wrong size,
- a pin whose direction differs from the netlist's,
- a timing model without one bit of a bus,
- an SDC that sources a file, and one that uses a variable,
- a SPEF without one of the nets.

The keep-out that the checks use runs from the southwest corner of the layout's routing
blockage to the die's corner. It holds the 220 x 220 um square at the core's corner and the
margin between core and die.

Abstract
~~~~~~~~

Signal pins are on Metal2 along the south edge and on Metal3 along the west and east edges,
as placed in the layout. ``VDD`` and ``VSS`` are pins on their TopMetal1 straps.
``write_abstract_lef`` blocks every layer that the block uses over the whole die, TopMetal1
and TopMetal2 included, because the keep-out carries a routing blockage on each of them. We
replace its obstructions with Metal1 to Metal5 over the die less the keep-out, and give the
same outline on the OVERLAP layer. TopMetal1 between the straps and all of TopMetal2 are
left to the chip.

Timing models
~~~~~~~~~~~~~

Each model is written in an OpenROAD session that has only its own corner's Liberty loaded.
With slow and fast loaded together, the fast model's clock-to-output came out above even
the slow model's, which would hide hold misses at the top.

- The clock insertion delay is in the ``min_clock_tree_path`` and ``max_clock_tree_path``
  arcs of ``clk``. Setup and hold arcs are taken at the ``clk`` pin, so the chip's clock
  tree should balance the block against that delay.
- ``set_driving_cell`` is skipped when the SDC is read for the models. Otherwise the clock
  port's driver, about 25 ps, is counted into every arc.
- ``write_timing_model`` sets port delays, port loads and derates aside, so the models carry
  no derate and no clock uncertainty. The chip applies its own.
- The functional SDC holds ``scan_en`` and ``test_mode`` at 0, so neither has arcs. Scan
  shift and capture at 25 MHz are not covered by the models. The chip times them with
  ``etamine_sld_shift.sdc`` and ``etamine_sld_capture.sdc`` on the netlist and SPEF.
- The supply ports come out of ``write_timing_model`` as signal inputs. We rewrite them as
  ``pg_pin`` groups with a voltage map at the corner's voltage, and set the cell area to the
  die's footprint.

Netlist and parasitics
~~~~~~~~~~~~~~~~~~~~~~

The netlist leaves out cells without a signal pin (fill and decap). Antenna diodes stay,
because the SPEF names their pins, and so do tie cells.

The SPEF comes from the same extraction as sign-off, the kit's
``IHP_rcx_patterns.rules`` with the via cut resistances below set on the technology layers
first. The rules hold a single process corner, and the delivered SPEF is the typical one.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Cut layer
     - Resistance per cut
   * - Cont
     - 22.0 ohm
   * - Via1 to Via4
     - 20.0 ohm
   * - TopVia1
     - 4.0 ohm
   * - TopVia2
     - 2.2 ohm

Corner parasitics
~~~~~~~~~~~~~~~~~

The slow and fast models are written from parasitics scaled as sign-off scales them. Sign-off's
SPEF files of the three corners are identical except for the ``*C_UNIT`` line, which carries
the factor of the corner (``1.12 PF`` at slow). Every capacitance is scaled by it, ground and
coupling alike, and resistance is not. ``make views`` writes ``etamine_sld_slow.spef`` and
``etamine_sld_fast.spef`` in ``build/views/`` as copies of the extracted SPEF with only that
line changed, and each model's session reads the SPEF of its corner. The typical model, the
constraints and their read-back use the extracted SPEF. If the extracted SPEF gives
capacitance in any unit but ``1 PF``, the copy stops the build.

The views were built from the routed database of run 13 twice, once with one SPEF for all
corners and once with the scaled copies. The copies came out identical to sign-off's files
of run 13 apart from the date, and the typical model did not change. The table gives how far
the arcs of the slow and fast models moved, in ps. Worst is the change of largest magnitude
among the pins of the group and typical the median. Rise and fall are taken together, and a
clock-to-output arc is compared at every load of its table. A positive change is a larger
value in the model.

.. list-table::
   :header-rows: 1
   :widths: 34 16 12 12 12 14

   * - Ports
     - Arc
     - Slow worst
     - Slow typical
     - Fast worst
     - Fast typical
   * - ``s_axis_tdata``, ``s_axis_tlast``, ``s_axis_tvalid``
     - setup
     - +89
     - -28
     - -27
     - +18
   * -
     - hold
     - +46
     - +38
     - -25
     - -22
   * - ``s_axis_tready``
     - clock to output
     - +89
     - +89
     - -41
     - -41
   * - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tvalid``
     - clock to output
     - +82
     - +53
     - -40
     - -28
   * - ``m_axis_tready``
     - setup
     - +107
     - +107
     - -35
     - -35
   * -
     - hold
     - -28
     - -28
     - +4
     - +4
   * - ``scan_in``
     - setup
     - -67
     - -11
     - +53
     - +10
   * -
     - hold
     - +67
     - +11
     - -53
     - -10
   * - ``bist_*`` inputs
     - setup
     - +138
     - -29
     - -56
     - +22
   * -
     - hold
     - +60
     - +29
     - -35
     - -22
   * - ``bist_dout``
     - clock to output
     - +108
     - +70
     - -46
     - -34
   * - ``rst_n``
     - setup
     - +4
     - +4
     - +6
     - +6
   * - ``clk``
     - insertion, min and max
     - +43, +135
     -
     - -25, -91
     -

The clock insertion grows more than most paths from an input pin, so the typical setup
constraint falls at slow and rises at fast. Clock-to-output is up to 46 ps earlier in the
fast model, which the chip's hold checks at the block's outputs now include. Sign-off was not
run on these models. ``views/`` holds the models of run 32 (release 1.3), whose slow and
fast models come from the scaled copies; the table above was measured on run 13 and was not
repeated on later runs.

Constraints
~~~~~~~~~~~

Each mode's SDC is read on the final database in an OpenROAD session of its own, with the
SPEF and the typical corner, and written flat. The delivered files need nothing from the
repository or from the sign-off installation that ``constraints/ports.sdc`` sources. They
are meant for the netlist with its SPEF. The port delays refer through ``-reference_pin`` to
the clock pin of the register nearest the mean clock arrival at the block's registers, found
at the typical corner.

Register names from synthesis hold a ``$``, and the reference pin is one of them.
``write_sdc`` puts every name in braces, where Tcl substitutes nothing, so the read-back
looks for ``$`` only outside braces.

Pins
----

The block has 285 signal pins and two supplies. Pins on the south edge are on Metal2, pins on
the west and east edges on Metal3, all placed by the flow within the ranges below. Their
positions within a range come from each layout and change between releases (release 1.3
moves 244 of release 1.2's signal pins, by up to 408 um), so the chip takes the abstract of
the release that it integrates.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Edge
     - Pins
     - Range
   * - West
     - ``s_axis_tdata[31:0]``, ``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready``
     - between the map and diff memories
   * - East
     - ``m_axis_tdata[15:0]``, ``m_axis_tuser[1:0]``, ``m_axis_tlast``, ``m_axis_tvalid``,
       ``m_axis_tready``
     - below the keep-out
   * - South
     - ``clk``
     - x = 1,749 to 1,759 um, the west end of the south range
   * - South
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, ``bist_*``
     - east of ``clk`` to the south-east corner

``doc/interface.rst`` gives every port's function and protocol.

Clock and reset
---------------

``clk`` is the only clock, 103 MHz (9.71 ns) in functional operation. In test mode the chip
muxes its 25 MHz (40 ns) scan clock onto the same pin. Sign-off times both with 0.3 ns of
setup and 0.05 ns of hold uncertainty. The tree starts at the pin, and its insertion delay
is in the timing models (a mean of 2.93 ns at the slow corner in sign-off's port skew check,
run 32).

``rst_n`` is asynchronous, active low, and enters a two-flop synchronizer. It must be held low
for at least eight cycles of ``clk``. Four cover the synchronizer, the units' reset copies and
one edge with the clock gates open, and the rest is margin for the first stage. In test mode
``rst_n`` drives the pipeline reset directly.

Scan
----

Eight chains of 702 and 703 scan flip-flops (5,618 in all) run from ``scan_in[i]`` to
``scan_out[i]``. ``test_mode`` must be 1 for the whole test, and ``scan_en`` is 1 in shift and
0 in capture. Each ``scan_out`` is its chain's last flip-flop ANDed with ``scan_en``, so it is
low in capture and in functional operation. The reset synchronizer is not in a chain. A shift
through every chain is simulated on the final layout (``make check-scan``).

BIST
----

With ``bist_en`` high the six macros are reached through their own BIST ports, one at a time
by ``bist_sel``. The procedure is:

1. Raise ``bist_en`` and hold it. The pipeline is held in reset, and the first request that
   takes effect is the one sampled at the fourth edge that samples ``bist_en`` high.
2. Give requests on ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr``, ``bist_din`` and
   ``bist_bm``, one per cycle. Read data appears on ``bist_dout`` as given in
   ``doc/interface.rst``.
3. Lower ``bist_en``. The pipeline leaves reset after the macros have left BIST mode. The
   reference pattern must then be loaded again before the next frame.

``test_mode`` must be static while BIST requests are given, and in test mode every memory
enable is held low.

Port budgets
------------

Port delays count from the mean clock arrival at the block's registers. Every stream and
BIST port is registered with no logic between the pin and the register, so the budget is
what the chip may use outside the block. The registers of the stream ports and of
``bist_dout`` are placed at their pins. ``make check-floorplan`` holds the registers of the
``s_axis_*`` and ``m_axis_*`` ports, other than ``s_axis_tvalid`` and ``m_axis_tready``, to
within 100 um. ``s_axis_tvalid`` and ``m_axis_tready`` also reach handshake logic, and
``bist_en`` and ``bist_men`` also drive clock-gate enables through logic in ``sld_bist``.
Drivers apply to inputs and loads to outputs.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Budget
     - Driver
     - Load
   * - ``s_axis_*``
     - 4.4 ns
     - ``sg13g2_buf_4``
     - 10 fF
   * - ``m_axis_*``
     - 4.9 ns
     - ``sg13g2_buf_4``
     - 20 fF
   * - Every other port
     - 4.855 ns
     - ``sg13g2_buf_4``
     - 10 fF

``rst_n`` is asynchronous. It is bounded to one period without clock latency and is not
checked for hold. ``scan_en`` and ``test_mode`` must be 0 in functional operation.

Supply
------

The block's supply pins are vertical TopMetal1 straps, 2.2 um wide, with ``VDD`` and ``VSS``
each repeated every 75.6 um. They run from the south to the north edge of the core, except
those east of the keep-out's west edge, which end at its south edge. The chip must provide
the supply on these straps from its own TopMetal2.

We assume the chip's feed points at both ends of every TopMetal1 strap, its north and south
ends, and the block's static drop is judged with its sources there. A chip grid that feeds
the straps elsewhere needs that analysis repeated.

Keep-out
--------

The 220 x 220 um square at the core's north-east corner, with the margin to the die's
corner, holds no cell, row, power strap or routing of the block on any layer, and the
abstract has no pin or obstruction there. The chip may place its process and temperature
monitor in it and route to it on any layer.

Antennas
--------

Sign-off's antenna check covers the block's own nets up to its pins. The abstract carries
no antenna areas, since ``write_abstract_lef`` writes none, so the chip's antenna check does
not see the gates behind the block's input pins. A long chip net into an input pin should get
a diode next to the pin on the chip's side. The block's output pins are driven by its own
cells, whose drains protect the chip's nets.

IR drop
-------

With the chip's feed points at both ends of every TopMetal1 strap, the block's static drop on
the sustained workload is 0.20% (2.41 mV) on VDD and 0.23% (2.71 mV) on VSS (run 32). The
chip's own grid adds to it.

Known weaknesses
----------------

- The clock tree is deep (insertion of 2.35 to 3.18 ns at the slow corner on the flow's own
  extraction, run 32), and the clock takes 8.5 of the block's 22.7 mW on the sustained
  workload.
- The strict reading of the antenna rule in which only a diode joined at or below a layer
  protects a gate is not checked. In run 08 it found 84 markers at 18 SRAM input gates. Each
  of those inputs has been driven through a nearby leaf buffer with a diode since run 10.
- Hold closes with 45 ps at sign-off (setup with 194 ps, run 32), so a chip-level
  extraction that differs from the block's own can use up the margin at the block's ports.
