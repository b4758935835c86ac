..
   ------------------------------------------------------------------
   integration.rst    integration notes of the rxe tile
   ------------------------------------------------------------------

================================
Zavijava-RXE Integration Notes
================================

1 Design
========

The tile ``rxe`` is a flat hard block in ASAP7 of 257.418 x 308.880 um. It
has 2,187 signal pins on its edges and 60 supply bump pads on M9, and it
contains 47 memory macros. The chip carries two tiles, one for each 400G
port. The function, ports and registers are given in the Zavijava-RXE
Specification and the Zavijava-RXE Interface Specification. This document
gives what the chip needs to place, connect, time and power the tile.

The tile comes in two steppings. A0 is the routed design of the flow. B0 is
a hold and slew ECO of the routed A0 database, with the same function, clock
tree, memories and pins (section 9). Both steppings are handed off as the
views listed below, which ``make handoff`` builds for each stepping into its
own folder (section 11).

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - View
     - File
     - Made from
   * - Layout
     - ``rxe.gds``
     - copy of the routed GDS, memories and cells merged
   * - Abstract
     - ``rxe.lef``
     - routed database, pins on their edges and layers, every used layer
       obstructed over the die
   * - Netlist
     - ``rxe.v``
     - routed database, taps, fill and decap left out
   * - Timing models
     - ``rxe_slow.lib``, ``rxe_fast.lib``
     - one session for each corner, ``func`` mode, no driving cells
   * - Parasitics
     - ``rxe_slow.spef``, ``rxe_fast.spef``
     - extraction in the session of each corner
   * - Constraints
     - ``rxe_func.sdc``, ``rxe_shift.sdc``
     - the tile's constraints of each mode, resolved on the layout
   * - Pin order
     - ``pin_order.csv``
     - routed DEF, by ``scripts/pin_table.py``

Figures marked R10 come from the routed run R10 of the A0 stepping and from
the sign-off checks that were run on it. No whole sign-off has passed on
either stepping yet, so these figures stand until final ones replace them.

2 Clocks
========

2.1 Pins
--------

The tile has two clock pins, and both enter on the south edge within 9 um
of the southwest corner. ``ctl_clk`` is the chip clock unit's divide-by-two
of ``clk``, so neither clock is asynchronous to the other. The clocks are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 54

   * - Pin
     - Frequency
     - Period
     - Use
   * - ``clk``
     - 1.35 GHz
     - 740.7 ps
     - core domain and every port except the AXI4-Lite slave
   * - ``ctl_clk``
     - 675 MHz
     - 1,481.4 ps
     - control domain and the AXI4-Lite slave
   * - both
     - 100 MHz
     - 10 ns
     - scan shift, both pins driven in phase from the tester clock

2.2 Skew between the pins
-------------------------

Every rising edge of ``ctl_clk`` must arrive at its pin within 15 ps of
every second rising edge of ``clk`` at its pin, either way, at every
corner. This is the integration limit of the Zavijava-RXE Specification,
section 3.4. The tile times the paths between the two clocks as
synchronous and cannot see the skew between its pins, so its constraints
add the 15 ps to the uncertainty of every path between the clocks. The
resulting uncertainties are shown below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Paths
     - Setup (ps)
     - Hold, A0 (ps)
     - Hold, B0 (ps)
   * - Within ``clk`` or within ``ctl_clk``
     - 22
     - 5
     - 10
   * - Between ``clk`` and ``ctl_clk``, both directions
     - 37
     - 20
     - 25

2.3 Insertion
-------------

The insertion delay of each clock from its pin to the registers and memory
clock pins is shown below for each corner (R10). ``ctl_clk`` is padded to
match the DMA engine's insertion of 450 ps at the slow corner, within
30 ps. The DMA engine's fast-corner insertion is not given to the tile, so
the chip must compare it with the 260.3 ps below. The two trees are built
to different targets, and the tile's timing includes the difference.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 12 12 12 26

   * - Clock
     - Corner
     - Mean (ps)
     - Least (ps)
     - Most (ps)
     - Skew (ps)
     - Against target
   * - ``clk``
     - slow
     - 315.3
     - 285.4
     - 354.8
     - 69.4
     - at most 380 ps met, 60 ps skew missed
   * - ``clk``
     - fast
     - 194.4
     - 175.2
     - 226.3
     - 51.1
     - 60 ps skew met
   * - ``ctl_clk``
     - slow
     - 446.2
     - 444.5
     - 448.9
     - 4.4
     - 450 ps within 30 ps met
   * - ``ctl_clk``
     - fast
     - 260.3
     - 258.4
     - 263.6
     - 5.2
     - no target

``clk`` has 28,559 register sinks and 47 memory clock pins, and ``ctl_clk``
has 133 register sinks (R10). The timing models carry these insertions as
their clock tree paths, so a port's setup and hold in a model are counted
at the tile's pin. An input of the AXI4-Lite slave, for example, must be
held for about 340 ps after the ``ctl_clk`` edge at the pin at the slow
corner (A0 model, R10).

3 Resets
========

``rst_n`` resets the core domain and ``ctl_rst_n`` the control domain. Both
are active low, may be asserted and released asynchronously, and are
synchronized by two flops in their own domain. Every flop has a synchronous
reset, so each clock must run while its reset is low. The timing of the
reset pins is given below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Least low time
     - four cycles of the pin's own clock, with the clock running
   * - Domain in reset
     - three to four cycles after the pin falls, until three to four
       cycles after it rises
   * - Core ports closed
     - two to three cycles after ``rst_n`` falls
   * - Core ready (``STATUS`` reads 1)
     - at most 300 cycles of ``clk`` after ``rst_n`` rises
   * - Wire from pin to first synchronizer stage
     - at most 740.7 ps, with no hold requirement

The effect of each reset asserted alone is shown below. The behaviour at
the ports is given in the Zavijava-RXE Interface Specification, section 9.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - State
     - ``rst_n`` alone
     - ``ctl_rst_n`` alone
   * - Packets in flight, staging, write beats, completions
     - lost
     - kept, traffic continues
   * - Queue states and cached buffers
     - zeroed, every queue disabled and every cached buffer discarded
     - kept
   * - Keys, tables, device settings
     - zeroed, every device disabled
     - kept
   * - Counters
     - zeroed
     - kept, still counting
   * - ``SCRATCH``
     - kept
     - zeroed
   * - AXI4-Lite slave
     - control registers answer, core accesses wait for ``STATUS``, a
       pending core access ends with SLVERR
     - idle, accepts nothing until the bridge's core side is idle

After ``rst_n`` the virtqueue engine must treat every buffer it had posted as
returned, and enable each queue again with a queue command before it posts
new buffers.

4 Ports
=======

4.1 Pin order
-------------

The pins of each interface share one edge. Signals use M1 to M7. Pins stand
on M4 and M6 on the west and east edges and on M5 on the north and south
edges. The groups are shown below, with their span along the edge counted
from its south or west end (R10).

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 14 20 20

   * - Interface
     - Pins
     - Edge
     - Layers
     - Span (um)
     - Pins on M4 / M6
   * - ``rx_`` ingress
     - 600
     - west
     - M4, M6
     - 60.012 to 98.700
     - 345 / 255
   * - ``csr_`` AXI4-Lite
     - 114
     - west
     - M4, M6
     - 2.192 to 59.920
     - 67 / 47
   * - ``wr1_`` write port 1
     - 620
     - east
     - M4, M6
     - 38.928 to 103.596
     - 362 / 258
   * - ``wr0_`` write port 0
     - 620
     - east
     - M4, M6
     - 103.692 to 169.360
     - 360 / 260
   * - ``rfl_`` refill
     - 130
     - north
     - M5
     - 204.972 to 219.852
     -
   * - ``cpl_`` completion
     - 66
     - north
     - M5
     - 214.380 to 226.956
     -
   * - clocks and resets
     - 4
     - south
     - M5
     - 6.540 to 17.100
     -
   * - ``scan_``
     - 33
     - south
     - M5
     - 17.196 to 32.076
     -

Every pin, with its direction, interface, edge, layer and position, is
listed in ``doc/pin_order.csv``. That table is generated from the routed
DEF by ``scripts/pin_table.py`` (``make pin_table``) and must not be edited
by hand. Each stepping's hand-off folder holds the table of its own layout,
and ``make handoff`` fails unless that table equals the committed one, so
B0's pins are held to A0's.

4.2 Port budgets
----------------

Each budget is the delay outside the tile, counted from the mean arrival of
the port's clock at the tile's registers. The written constraints give it
against the register clock pin whose arrival lies nearest that mean.
Counted from the clock edge at the tile's clock pin, the outside share is
therefore the budget plus the tile's mean insertion (section 2.3).
Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output is loaded
with 5 fF. The budgets and the worst slack of each group are shown below
(R10, ``func`` mode, both corners timed together as in the flow).

.. list-table::
   :header-rows: 1
   :widths: 30 12 13 15 15 15

   * - Ports
     - Clock
     - Outside (ps)
     - Setup, slow (ps)
     - Hold, fast (ps)
     - Hold, slow (ps)
   * - ``rx_`` inputs
     - ``clk``
     - 300
     - 65.7
     - -1.4
     - 16.1
   * - ``rx_tready``
     - ``clk``
     - 300
     - 194.3
     - 66.4
     - 134.9
   * - ``wr0_ready``, ``wr1_ready``
     - ``clk``
     - 330
     - 85.6
     - 17.6
     - 41.3
   * - ``wr0_``, ``wr1_`` outputs
     - ``clk``
     - 370
     - 55.3
     - 41.3
     - 109.0
   * - ``rfl_`` inputs and ``cpl_ready``
     - ``clk``
     - 400
     - 46.0
     - 14.2
     - 38.7
   * - ``rfl_ready`` and ``cpl_`` outputs
     - ``clk``
     - 400
     - 101.6
     - 39.8
     - 77.8
   * - ``csr_`` inputs
     - ``ctl_clk``
     - 670
     - 107.0
     - 13.7
     - 41.2
   * - ``csr_`` outputs
     - ``ctl_clk``
     - 670
     - 571.5
     - 53.0
     - 119.7
   * - ``scan_en``, ``scan_in``
     - ``clk``
     - 370.4 (50%)
     - 143.0
     - -0.8
     - 25.9

In ``shift`` every port gets 30% of the 10 ns period outside the tile, and
every group has over 6 ns of setup slack. The sign-off, which times one
corner at a time, reads the worst hold miss as -2.19 ps on ``rx_tkeep``,
with 18 ends missing in all. The hold misses are left to B0 (section 10).

5 Power
=======

5.1 Bump map
------------

The supplies are ``VDD`` and ``VSS``. Each rail lands on 30 bump pads of
16 x 16 um on M9, on a 50 um pitch, and the two rails' arrays are offset by
25 um in both directions. The pad centres are shown below, measured from the
die's southwest corner.

.. list-table::
   :header-rows: 1
   :widths: 12 10 39 39

   * - Rail
     - Pads
     - x of the columns (um)
     - y of the rows (um)
   * - ``VDD``
     - 30
     - 14.66, 64.66, 114.66, 164.66, 214.66
     - 14.66, 64.66, 114.66, 164.66, 214.66, 264.66
   * - ``VSS``
     - 30
     - 39.66, 89.66, 139.66, 189.66, 239.66
     - 39.66, 89.66, 139.66, 189.66, 239.66, 289.66

The pads are the ``VDD`` and ``VSS`` pins of the abstract. M8 and M9 carry
no signals.

5.2 Supply current
------------------

The supply current of each rail is shown below (R10). It comes from the
sign-off power analysis at the typical corner (0.7 V), with the activity of
the testbench's workload run and with each memory's allowance for IR drop
added (section 5.4). The current of each bump is that of the M8 to M9 vias
nearest its pad.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 16 16 16

   * - Rail
     - Power (mW)
     - Current (mA)
     - Least bump (mA)
     - Mean bump (mA)
     - Most bump (mA)
   * - ``VDD``
     - 160.3
     - 229.0
     - 4.19
     - 7.63
     - 12.31
   * - ``VSS``
     - 160.3
     - 229.0
     - 2.73
     - 7.63
     - 13.02

Without the memory allowances the workload draws 99.7 mW, or 142 mA a rail.
The specification's estimate was about 115 mW and 183 mA a rail. The most
loaded bumps are the ``VDD`` bump at (164.66, 264.66) in the north row and
the ``VSS`` bump at (89.66, 39.66) in the south row.

5.3 IR drop
-----------

The tile is one level, so the whole static drop limit of 3% of the supply
on each rail belongs to it, counted from its bump pads. The drop in the
package and in the chip's supply above the pads is not part of this limit.
The measured drop is shown below (R10, at 0.7 V, each pad fed at nine
points).

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Rail
     - Drop (%)
     - Drop (mV)
     - Worst point
   * - ``VDD``
     - 4.45
     - 31.2
     - north edge (186.975, 306.45), beyond the last row of ``VDD`` bumps
   * - ``VSS``
     - 4.03
     - 28.2
     - staging memory by the south edge (113.142, 15.978)

Both rails miss the 3% limit (section 10).

5.4 Memory power
----------------

Each memory kind has two figures, shown below per instance (R10, typical
corner, 0.7 V). The workload figure is the power of the testbench's
workload run through the memory's Liberty view. The IR figure is what the
sign-off's IR analysis used, namely the workload figure plus the fixed
allowance of the locked limits for that macro. Every figure is an estimate.
The tile's own memories have generated views whose power is an estimate of
0.6 or 1.5 mW at one access a cycle, and the kit's ``fakeram7_256x32`` has a
typical-only view of a placeholder memory.

.. list-table::
   :header-rows: 1
   :widths: 20 8 16 14 14 14 14

   * - Macro
     - Count
     - View
     - Workload (mW)
     - Allowance (mW)
     - IR figure (mW)
     - IR, all (mW)
   * - ``rxe_sp_256x64``
     - 28
     - generated, typical
     - 0.228 (0.177 to 0.328)
     - 1.5
     - 1.728
     - 48.37
   * - ``rxe_tp_128x64``
     - 8
     - generated, typical
     - 0.899 (0.865 to 0.941)
     - 1.5
     - 2.399
     - 19.19
   * - ``rxe_sp_32x46``
     - 7
     - generated, typical
     - 0.121
     - 0.6
     - 0.721
     - 5.04
   * - ``fakeram7_256x32``
     - 4
     - kit's, typical only
     - 3.767
     - 0.6
     - 4.367
     - 17.47

The memories draw 29.48 mW in the workload and 90.08 mW by the IR figures.
The kit's queue-state memory draws six times the 0.6 mW that the
specification assumed for it, because its view charges 1.345 pJ to every
edge of its clock, whether it is accessed or not.

6 Scan
======

The tile has 16 scan chains between ``scan_in[15:0]`` and ``scan_out[15:0]``,
with ``scan_en`` high in shift. Shift runs at 100 MHz with ``clk`` and
``ctl_clk`` driven in phase from the tester clock. The scan ports stand on
the south edge beside the clocks. Outside shift each ``scan_out`` is held
low by a gate on ``scan_en``. The chains are shown below (R10).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Chains
     - 16, of 1,790 or 1,791 scan flops each, 28,645 in all
   * - Clock changes
     - one, in chain 0, from ``clk`` to ``ctl_clk`` flops through a lockup
       latch that opens on ``clk``'s falling edge
   * - Inverting chains
     - 0, 2, 4, 5 and 11, which give their input inverted at ``scan_out``
   * - Shift simulation
     - 1,799 bits through every chain of the placed netlist, no mismatch
   * - ``scan_en``
     - a tree of 2,549 buffers over 29,899 enable pins (placed)
   * - Timing in shift
     - both clocks at 10 ns, 30% of the period outside the tile
   * - Timing of ``scan_en`` and ``scan_in`` in ``func``
     - 50% of the core period outside the tile

No chain ends on the first stage of a reset synchronizer. Capture runs at
the shift frequency with ``scan_en`` low.

7 LANES
=======

The RTL parameter ``LANES`` sets the number of parse lanes and ranges from 2
to 4. Only ``LANES`` = 2, the default, has been synthesized at the frozen
RTL, laid out, simulated by the testbench and checked by the sign-off. The
hand-off views of both steppings are at ``LANES`` = 2. Another value needs a
new layout and a new run of every check.

8 Timing views
==============

The timing models are written in ``func`` mode, one session for each
corner, with only that corner's libraries loaded. A model written with both
corners loaded takes the slow corner's clock latency into the fast model and
hides hold misses at the chip. The constraints read for the models leave out
the tile's input driving cells, so each input arc starts at the pin and the
chip's own drivers apply. The clock periods that the models give are
738.1 ps at the slow corner and 523.7 ps at the fast one (A0, R10).

The kit's extraction rules hold one model, so the two SPEF files carry the
same wire values and the corners differ in their cell libraries only. The
mode constraints are the tile's own, with each port budget written against a
register clock pin. They are used with the netlist and the SPEF files for
flat timing of the tile at the chip.

9 Steppings
===========

B0 is an ECO of the routed A0 database that closes hold with a larger
uncertainty and tightens the data-net transition. Everything else is
frozen. The differences are shown below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - A0
     - B0
   * - Hold uncertainty at the fast corner
     - 5 ps
     - 10 ps
   * - Hold uncertainty between the clocks
     - 20 ps
     - 25 ps
   * - Data-net transition limit
     - 160 ps
     - 120 ps
   * - Clock-net transition limit
     - 80 ps
     - 80 ps
   * - Function, netlist registers and memories
     - reference
     - unchanged, no new flops
   * - Clock tree
     - reference
     - unchanged
   * - Pins, outline and bump pads
     - reference
     - unchanged
   * - Added cells
     -
     - under 4% of instances
   * - Moved or resized cells
     -
     - under 3% of instances

B0 is handed off with the same views as A0. Its figures replace those of
this document once its sign-off run exists.

10 Known limitations
====================

The following items are open at R10 and are listed in the project's open
items with their causes.

- Hold at the fast corner misses by 2.19 ps on 18 input paths from
  ``rx_tkeep`` to the ingress registers, in both modes, as read by the
  sign-off. B0 is meant to close them.
- The static drop is 4.45% on ``VDD`` and 4.03% on ``VSS`` against 3%. The
  worst points lie beyond the outermost rows of bumps, so the bumps must come
  nearer the north and south edges or closer together.
- The 16 um bump pads on M9 break the kit's maximum M9 width of 2 um, and
  must be drawn as slotted straps.
- The ``clk`` skew at the slow corner is 69.4 ps against 60 ps.
- Memory timing, area and power are typical-only estimates, derated by 10%
  in timing. ``fakeram7_256x32`` has no layout and is an empty cell in the
  GDS.
- The timing models are of ``func`` mode only. Scan shift is timed flat with
  the netlist, the SPEF files and ``rxe_shift.sdc``.
- The timing models have not yet been compared with flat timing of the tile
  at the chip.
- Only ``LANES`` = 2 has been built and checked.

11 Rebuilding
=============

Each stepping is rebuilt from the repository as shown below. The hand-off
target reads the routed folder of each stepping and never reruns the flow.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Command
     - Result
   * - ``make place route``
     - routed A0 in ``build/rxe``
   * - the B0 ECO on the routed A0 database
     - routed B0 in the folder named by ``B0_BUILD``, by default
       ``build/rxe/b0``, with ``6_final.odb``, ``.def``, ``.v`` and ``.gds``
   * - ``make handoff``
     - the views of section 1 for both steppings, in
       ``build/rxe/handoff/a0`` and ``build/rxe/handoff/b0``, each with a
       ``SHA256SUMS`` file
   * - ``make handoff STEPPINGS=a0``
     - the A0 views alone
   * - ``make pin_table``
     - ``doc/pin_order.csv`` again from the routed A0 design

``A0_BUILD`` and ``B0_BUILD`` name the routed folders, ``A0_SDC`` and
``B0_SDC`` the constraints of each stepping, and ``HANDOFF`` the output
folder.
