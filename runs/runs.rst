Runs
====

Every flow run that decided something, at the slow corner in func mode for setup and the
fast corner for hold. From run 06 on the figures are sign-off's, on extracted parasitics,
except where a run did not reach sign-off: runs 21 to 23 and 25 give the ECO's judgement on
the extracted routed database of their last round, runs 28, 29 and 31 that of their first
and run 33 that of its second, and the area of those runs is that after global route where
it is given. Run 24 stopped at global route, and its overflow is the sum over the layers.
Hold before the clock tree is with ideal clocks. Area is the design area of cells and
macros. Runs 03a to 03f are the experiments of record 03 on the working
tree; their settings ended in commit ``6ab1f7d``.

.. list-table::
   :header-rows: 1
   :widths: 8 12 14 10 10 10 10 8 10

   * - Run
     - Commit
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
   * - 02
     - ``1c106c6``
     - placement, trial global route
     - -3.82
     - -370
     - -0.43
     - 5,223
     - not run
     - 2.010
   * - 03a
     - working tree
     - placement, trial global route
     - +0.07
     - 0
     -
     - 2,173
     - not run
     -
   * - 03b
     - working tree
     - placement, trial global route
     - +0.15
     - 0
     -
     - 32
     - not run
     -
   * - 03c
     - working tree
     - placement, trial global route
     - +0.39
     - 0
     -
     - 34
     - not run
     -
   * - 03d
     - working tree
     - global placement
     - stopped
     -
     -
     -
     - not run
     -
   * - 03e
     - working tree
     - placement, trial global route
     - +0.25
     - 0
     -
     - 0
     - not run
     -
   * - 03
     - ``6ab1f7d``
     - placement, trial global route
     - +0.33
     - 0
     - -0.29
     - 0
     - not run
     - 2.061
   * - 04
     - ``1d894a2``
     - clock tree, global route failed
     - -0.79
     - -0.79
     - +0.02
     - 183
     - not run
     - 2.180
   * - 05
     - ``7826da9``
     - clock tree, global route
     - +0.03
     - 0
     - +0.05
     - 0
     - not run
     -
   * - 06
     - ``8f03078``
     - full sign-off on the routed GDS
     - -0.56
     - -3.3
     - -0.18
     - 0
     - 0
     - 2.187
   * - 07
     - ``66c6b67``
     - one ECO round, sign-off without DRC
     - -0.96
     - -3.0
     - +0.002
     - 0
     - not judged
     - 2.181
   * - 08
     - ``3b77507``
     - two ECO rounds, full sign-off
     - +0.033
     - 0
     - +0.048
     - 0
     - 0
     - 2.183

   * - 10
     - ``c7c1067``
     - SRAM pin band, two ECO rounds, full sign-off
     - +0.188
     - 0
     - +0.043
     - 0
     - 0
     - 2.235
   * - 11
     - ``17d7134``
     - ECO with repeated antenna repair, full sign-off
     - +0.097
     - 0
     - -0.018
     - 0
     - 0
     - 2.235
   * - 12
     - ``15e3545``
     - ECO rounds judged on extraction, full sign-off
     - +0.025
     - 0
     - +0.035
     - 0
     - 0
     - 2.237
   * - 13
     - ``4dcc55c``
     - ECO with a round that returns the SRAM pin cells, full sign-off
     - +0.138
     - 0
     - +0.031
     - 0
     - 0
     - 2.237
   * - 19
     - not kept
     - clock tree of the specification, feeds, full sign-off
     - +0.064
     - 0
     - +0.010
     - 0
     - 0
     - 2.196
   * - 21
     - ``daf82dd``
     - tree with port target and macro advance, feeds; four ECO rounds
     - +0.061
     - 0
     - +0.050
     - 0
     - not run
     - 2.168
   * - 22
     - ``daf82dd`` and a region
     - exclusive region over the pin bands; three ECO rounds
     - -2.011
     -
     - +0.050
     - 0
     - not run
     - 2.171
   * - 23
     - ``9cbb78d``
     - 400 um wire limit at placement; first ECO judgement
     - -0.731
     -
     - -0.099
     - 0
     - not run
     - 2.214
   * - 24
     - ``9cbb78d`` and mouth buffers
     - buffers at the west column's bay mouths; global route
     -
     -
     -
     - 103
     - not run
     -
   * - 25
     - ``e90b836``
     - nets across the west column's pockets split at their mouths; four ECO rounds
     - +0.144
     - 0
     - +0.051
     - 0
     - not run
     - 2.175
   * - 26
     - ``748d1eb`` to routing, ``80ae66e`` from the ECO
     - ECO repeaters on extracted slew misses; six ECO rounds, sign-off of the final layout
     - +0.069
     - 0
     - +0.030
     - 0
     - 0
     - 2.185
   * - 27
     - ``80ae66e``
     - ``make signoff`` from an empty build; final database equal to run 26's
     - +0.069
     - 0
     - +0.030
     - 0
     - 0
     - 2.185
   * - 28
     - ``fe1ec3a``
     - BIST reset mend; stopped in the first ECO round's detailed route
     - -0.458
     - not reported
     - -0.150
     - 0
     - not run
     - 2.170
   * - 29
     - ``3db8856``, mouth buffers over twelve columns
     - trial from placement to the first ECO round; stopped there
     - -0.380
     - not reported
     - -0.116
     - 0
     - not run
     - 2.169
   * - 30
     - ``9a6cea3``, 70 um corridor blockage, outline from the netlist
     - sign-off; failed only in the drop check (feed points off the straps of the smaller outline)
     - +0.104
     - 0
     - +0.041
     - 0
     - 0
     - 2.178
   * - 31
     - ``9a6cea3`` with a 35 um corridor blockage, outline from the netlist
     - trial to the first ECO round; stopped there
     - -0.270
     - not reported
     - -0.086
     - 0
     - not run
     - not reported
   * - 32
     - ``d2958fa``, 70 um corridor blockage, frozen outline, diode trim
     - sign-off (release 1.3)
     - +0.194
     - 0
     - +0.045
     - 0
     - 0
     - 2.175
   * - 33
     - ``5c01b79`` with a 35 um corridor blockage
     - trial to the second ECO round; stopped there
     - -0.361
     - not reported
     - +0.043
     - 0
     - not run
     - not reported
   * - 34
     - ``812da57`` (release 1.3's RTL, constraints and flow)
     - ``make signoff`` from an empty build; final database equal to run 32's
     - +0.194
     - 0
     - +0.045
     - 0
     - 0
     - 2.175

Records:

- ``01_first_synthesis.rst``: cell count and the lane count
- ``02_trial_placement.rst``: first placement on the planned floorplan
- ``03_placement_closure.rst``: placed timing and global route overflow closed
- ``04_first_clock_tree.rst``: first clock tree, and the global route that failed after it
- ``05_routable_clock_tree.rst``: the tree and global route that close
- ``06_first_signoff.rst``: the first full sign-off on a routed GDS, and the ECO rounds
- ``07_closure.rst``: the SRAM pin band, the scan output gates, the ECO judged on extraction,
  the attempts at the pin band's drift, the release runs of 1.0 and 1.1
- ``09_clock_power.rst``: the clock tree trials for release 1.2, runs 14 to 19
- ``layout.png``: run 32's final layout (release 1.3), ``layout_1_2.png`` run 26's (release
  1.2) and ``layout_1_1.png`` run 13's (release 1.1), all drawn by ``flow/picture.py``
- ``10_release_1_2.rst``: runs 20 to 27, the ECO's fanout count, the extracted slews and
  their detours round the west column, the wire limit, the region over the pin bands, the
  bay mouths, the pockets split at their mouths and the ECO's route repeaters
- ``11_bist_reset.rst``: the BIST reset mend, its bench run, run 28, whose first ECO round
  did not converge in the corridor east of the map memory, and the trial run 29
- ``12_mouth_corridor.rst``: the placement blockage in that corridor, runs 30 to 33, the
  outline held at its frozen size, release 1.3, and run 34 from an empty build
