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
(``6_final.odb``). They are written to ``build/views/``, and the OpenROAD logs go to
``build/views/logs/``. The GDS is the final stage's own ``6_final.gds``.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - View
     - File
     - How it is made
   * - Abstract
     - ``etamine_sld.lef``
     - ``write_abstract_lef``, with its obstructions replaced as described below
   * - Netlist
     - ``etamine_sld.v``
     - ``write_verilog`` without supply ports, fill cells and decap cells
   * - Constraints
     - ``etamine_sld.sdc``
     - ``constraints/func.sdc`` read on the final database and written flat by ``write_sdc``
   * - Parasitics
     - ``etamine_sld.spef``
     - ``extract_parasitics`` with the kit's OpenRCX rules
   * - Timing models
     - ``etamine_sld_slow.lib``, ``etamine_sld_typ.lib``, ``etamine_sld_fast.lib``
     - ``write_timing_model`` on the extracted parasitics, one corner per OpenROAD session

The models are written at the kit's three corners. The SRAM macros have no fast view at
-40 C, so their -55 C view is used in the fast model.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - Standard cells
     - SRAM macros
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C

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
  shift and capture at 25 MHz are not covered by the models. The block's own sign-off times
  them with ``constraints/shift.sdc`` and ``constraints/capture.sdc``.
- The supply ports come out of ``write_timing_model`` as signal inputs. We rewrite them as
  ``pg_pin`` groups with a voltage map at the corner's voltage, and set the cell area to the
  die's footprint. Each model is read back before the step ends.

Netlist and parasitics
~~~~~~~~~~~~~~~~~~~~~~

The netlist leaves out cells without a signal pin (fill and decap). Antenna diodes stay,
because the SPEF names their pins, and so do tie cells.

The kit's extraction rules hold a single process corner, so we write one SPEF and it serves
all three corners. Wire RC therefore does not vary between the models.

Constraints
~~~~~~~~~~~

The SDC is the functional mode of ``constraints/func.sdc``, written flat so that it needs
nothing from the repository. It is meant for the netlist with its SPEF. The port delays refer
through ``-reference_pin`` to the clock pin of the register nearest the mean clock arrival at
the block's registers, found at the typical corner.

Port budgets
------------

Port delays count from the mean clock arrival at the block's registers. Every stream and
BIST port is registered with no logic between the pin and the register, so the budget is
what the chip may use outside the block. Note that placement does not yet hold these
registers at their pins (some lie over 1 mm away), so the wire takes part of the block's
side of each path. Drivers apply to inputs and loads to outputs.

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

Status
------

So far the views have only been written from the clock-tree database (``4_cts.odb``) with
estimated parasitics (``make views views_parasitics=estimated`` with ``views_odb`` and
``views_ready`` pointing at that database), which exercises every step except extraction.
On that database the netlist, SPEF and SDC read together in OpenSTA at the typical corner
without a warning.
Extraction, the routed views, timing at every corner and the static drop all wait for the
final stage. The clock insertion delays and port capacitances of the final models come from
``make views``.
