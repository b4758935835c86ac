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
has 2,187 signal pins on its edges and 98 supply bump pads on the Pad layer,
and it contains 47 memory macros. The chip carries two tiles, one for each
400G port. The function, ports and registers are given in the Zavijava-RXE
Specification and the Zavijava-RXE Interface Specification. This document
gives what the chip needs to place, connect, time and power the tile.

The tile comes in four steppings. A0 is the routed design of the flow. B0
is a hold and slew ECO of the routed A0 database, with the same function,
clock tree, memories and pins. B1 is a functional ECO of the routed B0
database that changes only the bubble requests of commit and the refill
unit, so that bursts into the queues of one bank keep the full start rate
(section 9). C0 is laid out again from synthesis on A0's floorplan, with
B1's bubble rules and a register for the held flush beat that removes the
header-limit erratum of the other three (sections 9 and 12). C0 is the
stepping for new parts. Every stepping is handed off as the views listed below, which
``make handoff`` builds for each stepping into its own folder (section 11).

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

Figures marked R12 come from the routed run R12 of the A0 stepping, and
figures marked r12_a0 and r12_b0 from the whole sign-off runs of A0 and B0
that ``make signoff`` made on it. The views and model figures of A0 and B0
come from ``make handoff`` on R12. The B0 stepping is ``make eco`` on R12,
and the B1 stepping is ``make eco_b1`` on that B0, signed off by the whole
run r12_b1 (section 9).

2 Clocks
========

2.1 Pins
--------

The tile has two clock pins, and both enter on the south edge within 12 um
of the southwest corner (R12). ``ctl_clk`` is the chip clock unit's
divide-by-two of ``clk``, so neither clock is asynchronous to the other. The clocks are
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
clock pins is shown below for each corner (R12, routed design with
extracted wires). ``ctl_clk`` is padded to match the DMA engine's insertion
of 450 ps at the slow corner, within 30 ps. The DMA engine's fast-corner
insertion is not given to the tile, so the chip must compare it with the
261.5 ps below. The two trees are built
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
     - 323.8
     - 303.3
     - 352.3
     - 49.1
     - at most 380 ps met, 60 ps skew met
   * - ``clk``
     - fast
     - 208.0
     - 193.5
     - 231.2
     - 37.7
     - 60 ps skew met
   * - ``ctl_clk``
     - slow
     - 447.0
     - 444.4
     - 449.2
     - 4.9
     - 450 ps within 30 ps met
   * - ``ctl_clk``
     - fast
     - 261.5
     - 260.6
     - 263.5
     - 2.9
     - 60 ps skew met

``clk`` has 28,571 register sinks and 47 memory clock pins, and ``ctl_clk``
has 133 register sinks (R12). Each memory clock pin is driven by a buffer of
its own beside the pin. The timing models carry these insertions as their
clock tree paths, so a port's setup and hold in a model are counted at the
tile's pin. An input of the AXI4-Lite slave, for example, must be held for
up to 388 ps after the ``ctl_clk`` edge at the pin at the slow corner and
up to 240 ps at the fast corner (A0 models, R12).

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
from its south or west end (R12).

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
     - 60.012 to 103.056
     - 340 / 260
   * - ``csr_`` AXI4-Lite
     - 114
     - west
     - M4, M6
     - 2.192 to 59.920
     - 63 / 51
   * - ``wr1_`` write port 1
     - 620
     - east
     - M4, M6
     - 40.720 to 103.596
     - 358 / 262
   * - ``wr0_`` write port 0
     - 620
     - east
     - M4, M6
     - 103.692 to 167.568
     - 357 / 263
   * - ``rfl_`` refill
     - 130
     - north
     - M5
     - 204.972 to 222.732
     -
   * - ``cpl_`` completion
     - 66
     - north
     - M5
     - 205.068 to 225.612
     -
   * - clocks and resets
     - 4
     - south
     - M5
     - 3.948 to 17.100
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
(R12, A0, ``func`` mode, both corners timed together as in the flow, from
the port report that ``make handoff`` writes beside the mode constraints).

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
     - 21.5
     - 7.8
     - 29.3
   * - ``rx_tready``
     - ``clk``
     - 300
     - 127.2
     - 101.1
     - 193.3
   * - ``wr0_ready``, ``wr1_ready``
     - ``clk``
     - 330
     - 59.1
     - 18.0
     - 41.4
   * - ``wr0_``, ``wr1_`` outputs
     - ``clk``
     - 370
     - 90.4
     - 20.4
     - 59.9
   * - ``rfl_`` inputs and ``cpl_ready``
     - ``clk``
     - 400
     - 23.6
     - 11.4
     - 47.1
   * - ``rfl_ready`` and ``cpl_`` outputs
     - ``clk``
     - 400
     - 87.6
     - 33.6
     - 84.2
   * - ``csr_`` inputs
     - ``ctl_clk``
     - 670
     - 131.4
     - 12.7
     - 46.5
   * - ``csr_`` outputs
     - ``ctl_clk``
     - 670
     - 571.4
     - 54.5
     - 122.4
   * - ``scan_en``, ``scan_in``
     - ``clk``
     - 370.4 (50%)
     - 97.2
     - 12.5
     - 49.3

In ``shift`` every port gets 30% of the 10 ns period outside the tile, and
every group has over 6.3 ns of setup slack. The sign-off, which times one
corner at a time, reads the worst hold slack in both modes as +4.4 ps at
the fast corner, on a scan input inside a Toeplitz unit, and the worst port
setup slack as +132.7 ps, to ``wr1_addr[10]`` (r12_a0). The flow reads the
same hold slack. The sign-off's slack and electrical checks pass in both
modes at every corner.

5 Power
=======

5.1 Bump map
------------

The supplies are ``VDD`` and ``VSS``. Each rail's bumps stand on a 40 um
square pitch, and the ``VSS`` array is offset from the ``VDD`` array by
20 um in x and in y. Every bump lands on a pad of 16 x 16 um on the Pad
layer, which stands through V9 arrays on the three 1.6 um M9 straps of its
rail that run under it. The pad centres are shown below, measured from the
die's southwest corner (R12).

.. list-table::
   :header-rows: 1
   :widths: 10 12 39 39

   * - Rail
     - Pads
     - x of the columns (um)
     - y of the rows (um)
   * - ``VDD``
     - 56, 7 x 8
     - 8.709, 48.709, 88.709, 128.709, 168.709, 208.709, 248.709
     - 14.440, 54.440, 94.440, 134.440, 174.440, 214.440, 254.440,
       294.440
   * - ``VSS``
     - 42, 6 x 7
     - 28.709, 68.709, 108.709, 148.709, 188.709, 228.709
     - 34.440, 74.440, 114.440, 154.440, 194.440, 234.440, 274.440

The pads are the ``VDD`` and ``VSS`` pins of the abstract, on the Pad layer.
M8 and M9 carry no signals. They hold a mesh of 1.6 um straps, seven of
each rail in every 40 um, which spreads the current of each bump over the
core.

5.2 Supply current
------------------

The supply current of each rail is shown below (r12_a0). It comes from
the sign-off power analysis at the typical corner (0.7 V), with the activity
of the testbench's workload run and with each memory's allowance for IR drop
added (section 5.4). The current of each bump is the sum over the V9 cuts
under its pad, from the current map of the sign-off's IR analysis, as
``scripts/bump_current.py`` sums it.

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
     - 0.41
     - 4.09
     - 7.22
   * - ``VSS``
     - 160.3
     - 229.0
     - 2.32
     - 5.45
     - 11.22

Without the memory allowances the workload draws 99.7 mW, or 142 mA a rail.
The specification's estimate was about 115 mW and 183 mA a rail. The most
loaded bumps are the ``VDD`` bump at (168.709, 254.440) and the ``VSS`` bump
at (188.709, 274.440), both below the north edge. The ``VDD`` bump at the
northeast corner (248.709, 294.440) carries the least current, because the
mesh feeds its surroundings from the bumps further in.

5.3 IR drop
-----------

The tile is one level, so the whole static drop limit of 3% of the supply
on each rail belongs to it, counted from its bump pads. The drop in the
package and in the chip's supply above the pads is not part of this limit.
The measured drop is shown below (r12_a0, at 0.7 V, each pad fed at nine
points on the Pad layer).

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Rail
     - Drop (%)
     - Drop (mV)
     - Worst point
   * - ``VDD``
     - 0.98
     - 6.89
     - a clock leaf buffer below the north bump rows (188.514, 248.130)
   * - ``VSS``
     - 1.16
     - 8.13
     - top row of cells at the north edge (186.732, 306.180)

Both rails meet the 3% limit, and the tile uses under half of it. The
current density in the grid is not judged, because the kit gives no
limits. The largest current in one segment of the maps is 0.79 mA on
``VDD`` and 1.16 mA on ``VSS``.

5.4 Memory power
----------------

Each memory kind has two figures, shown below per instance (r12_a0,
typical corner, 0.7 V). The workload figure is the power of the testbench's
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
     - 0.898 (0.863 to 0.922)
     - 1.5
     - 2.397
     - 19.18
   * - ``rxe_sp_32x46``
     - 7
     - generated, typical
     - 0.121
     - 0.6
     - 0.721
     - 5.05
   * - ``fakeram7_256x32``
     - 4
     - kit's, typical only
     - 3.767
     - 0.6
     - 4.367
     - 17.47

The memories draw 29.48 mW in the workload and 90.07 mW by the IR figures.
The kit's queue-state memory draws six times the 0.6 mW that the
specification assumed for it, because its view charges 1.345 pJ to every
edge of its clock, whether it is accessed or not.

6 Scan
======

The tile has 16 scan chains between ``scan_in[15:0]`` and ``scan_out[15:0]``,
with ``scan_en`` high in shift. Shift runs at 100 MHz with ``clk`` and
``ctl_clk`` driven in phase from the tester clock. The scan ports stand on
the south edge beside the clocks. Outside shift each ``scan_out`` is held
low by a gate on ``scan_en``. The chains are shown below (R12, traced on
the routed DEF).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Chains
     - 16, of 1,794 scan flops each, 28,704 in all
   * - Clock changes
     - one each in chains 0 and 1, from ``clk`` to ``ctl_clk`` flops
       through a lockup latch that opens on ``clk``'s falling edge
   * - Inverting chains
     - none, every chain gives its input at ``scan_out`` as shifted in
   * - Shift simulation
     - 1,802 bits through every chain of the placed netlist, no mismatch
       (R12)
   * - ``scan_en``
     - a tree of 2,683 buffers in 16 levels over 29,958 enable pins
   * - Timing in shift
     - both clocks at 10 ns, 30% of the period outside the tile
   * - Timing of ``scan_en`` and ``scan_in`` in ``func``
     - 50% of the core period outside the tile

No chain ends on the first stage of a reset synchronizer. Capture runs at
the shift frequency with ``scan_en`` low.

7 LANES
=======

The RTL parameter ``LANES`` sets the number of parse lanes and ranges from 2
to 4. Only ``LANES`` = 2, the default, has been synthesized, laid out and
checked by the sign-off, and the hand-off views of both steppings are at
``LANES`` = 2. Another value needs a new layout and a new run of every check.

At ``LANES`` = 3 and 4 the testbench places or drops every packet as its
reference model expects, and every write, completion and register check
passes. The back end is sized for two lanes, however, so neither value
meets the start rate or the 18-cycle header limit. This is a limitation of
the parameter. The testbench results at seed 1 are shown below (R11
testbench runs of the twelve sign-off runs, with the top's parameter set).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``LANES`` = 2
     - ``LANES`` = 3
     - ``LANES`` = 4
   * - Runs that pass
     - 12 of 12
     - 7 of 12
     - 7 of 12
   * - Late headers, worst (cycles)
     - none
     - 521 in five runs, 20
     - 1,962 in five runs, 23
   * - ``beat_rate_pct``, workload run
     - 100.0
     - 100.0
     - 100.0
   * - ``start_rate_pct``, workload run
     - 100.0
     - 70.7
     - 53.5
   * - One-bank burst, share of ``LANES``/4 starts a cycle
     - 88.8%
     - 58.5%
     - 46.7%
   * - The same in B1 (``make bench_b1``, ``make lanes_b1``)
     - 100.6%
     - 60.5%
     - 48.2%

The five runs that fail are workload, burst, bank, refill and rewrite, on
late headers alone. Most missed starts are held by admission control,
whose limits are set for what the two-lane pipeline holds.

8 Timing views
==============

The timing models are written in ``func`` mode, one session for each
corner, with only that corner's libraries loaded. A model written with both
corners loaded takes the slow corner's clock latency into the fast model and
hides hold misses at the chip. The constraints read for the models leave out
the tile's input driving cells, including those of a stepping's constraints
that read A0's, so each input arc starts at the pin and the chip's own
drivers apply. ``scan_en`` has no arc in the models, because ``func`` holds
it low, and ``scan_out`` is held low behind its gate.

The figures of the models are shown below (R12, read from the models by
``scripts/lib_figures.py``). Setup and hold are the
ranges over each group's pins and the input transitions of the tables,
counted from the clock edge at the tile's pin.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - A0, slow
     - A0, fast
     - B0, slow
     - B0, fast
   * - Least ``clk`` period (ps)
     - 724.1
     - 529.1
     - 723.8
     - 529.2
   * - ``clk`` tree path, early to late (ps)
     - 287.7 to 403.9
     - 185.3 to 272.3
     - 287.7 to 397.8
     - 185.3 to 267.7
   * - ``ctl_clk`` tree path, early to late (ps)
     - 434.6 to 548.6
     - 255.7 to 295.3
     - 434.6 to 543.3
     - 255.7 to 291.1
   * - ``rx_tdata`` setup (ps)
     - -191.3 to -1.7
     - -137.0 to -36.0
     - -168.6 to -13.6
     - -125.8 to -43.2
   * - ``rx_tdata`` hold (ps)
     - 110.7 to 287.0
     - 103.3 to 191.9
     - 117.8 to 261.6
     - 106.6 to 179.9
   * - ``csr_wdata`` hold (ps)
     - 303.7 to 387.2
     - 192.5 to 239.9
     - 284.2 to 383.0
     - 184.0 to 238.3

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
   * - Hold uncertainty within a clock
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

B0 is handed off with the same views as A0, and its abstract is the same
file as A0's. Its figures are shown below, from the ECO's own report on a
fresh extraction and from the ECO check against A0's routed DEF (R12).

.. list-table::
   :header-rows: 1
   :widths: 44 26 30

   * - Figure
     - B0 of R12
     - Bound
   * - Cells added, of A0's 129,583 instances
     - 4,264 (3.29%)
     - under 4%
   * - Cells moved or resized
     - 1 (0.00%), a scan enable buffer
     - under 3%
   * - Flops added, memories moved
     - none
     - none
   * - Hold buffers of A0 and B0, of standard-cell area
     - 8,786, 3.00%
     - under 7%
   * - Setup, slow corner (ps)
     - +12.2
     - 0 or more
   * - Hold, fast corner, 10 ps uncertainty (ps)
     - +9.0
     - 0 or more
   * - Pins over the 120 ps transition limit
     - none, after one round that gave an added buffer the next size
     - none
   * - Pin table
     - equal to A0's
     - equal

B0's netlist is proved equivalent to A0's. The whole sign-off of B0 passes
(r12_b0), with +23.6 ps of setup, +8.3 ps of hold at 10 ps uncertainty and
a worst data transition of 107.4 ps.

B1 is a functional ECO of the routed B0 database. It changes the bubble
requests of commit and of the refill unit (Zavijava-RXE Specification,
section 6.4) and keeps B0's ports, pins, clock tree, memories, flops and
timing figures. Nothing changes at the ports but the start rate of bursts
into the queues of one bank, shown below at ``LANES`` = 2 from the bench
runs of ``make bench_b1`` and ``make bench_b1_a0``.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - One-bank burst of minimum-size frames, share of 2/4 starts a cycle
     - A0 and B0
     - B1
   * - Forty stocked queues, refills stopped (``+test=bank``)
     - 88.8%
     - 100.6%
   * - One queue, refills running (``+test=bank_one``)
     - 94.8%
     - 100.0%
   * - Forty queues, refills running (``+test=bank_forty``)
     - 93.4%
     - 100.0%

The ECO synthesizes the patched RTL, copies the next-state cones of the 19
registers whose function changed into the routed B0 database, removes the
gates left without a load, places the new cells in free sites beside the
cones and routes only the changed nets. Its figures are shown below, from
the ECO's own report on its extraction and from the frozen check against
B0's routed DEF.

.. list-table::
   :header-rows: 1
   :widths: 44 26 30

   * - Figure
     - B1
     - Bound
   * - Registers whose next state changed
     - 19, all bubble-request registers
     - bubble requests only
   * - Cells added, of B0's 133,847 instances
     - 333 (0.25%)
     - in free sites beside the cones
   * - Cells removed
     - 153 (0.11%), old cone gates and their buffers
     - cone cells only
   * - Cells moved or resized outside the cones
     - none
     - none
   * - Flops added, memories moved, pins or clock tree changed
     - none
     - none
   * - Setup, slow corner (ps)
     - +12.0 (ECO report), +23.5 (r12_b1)
     - 0 or more
   * - Hold, fast corner, 10 ps uncertainty (ps)
     - +9.0 (ECO report), +8.3 (r12_b1)
     - 0 or more
   * - Worst data-net transition (ps)
     - 107.4 (r12_b1)
     - 120
   * - Pin table
     - equal to A0's
     - equal

B1's netlist is proved equal to the patched RTL, and against B0 it differs
at 18 points, all at the bubble-request registers. The whole sign-off of B1
passes (r12_b1), with the IR drop and power of B0 (VDD 0.88%, VSS 1.16%,
160.7 mW). B1 is handed off with B0's constraints, ``constraints/rxe_b0.sdc``,
and its abstract is the same as A0's.

C0 is a drop-in replacement for the tile at ``LANES`` = 2. It has A0's
outline, pins and pin order, memories at the same places and
orientations, bump pads and clock entry, and the port budgets and
constraints of B0 (``constraints/rxe_b0.sdc``). Its function is B1's,
with three differences at the ports, one for each erratum of section 12.
A header write never starts later than 18 cycles after its window with the
write ports ready, where A0, B0 and B1 can reach 19. An AXI4-Lite access
whose valids fall before its handshake is not carried out. Admission
control holds only first beats, so 256-byte split frames are accepted at
one beat a cycle. Its netlist, clock tree and placement are its
own, so its timing models, parasitics and power differ from B1's and are
taken from its own views. Its figures are shown below, from its flow
with the closing ECO (run R15) and its own checks, and from its whole
sign-off (run rxe_c0 at commit 50119b7, SIGNOFF PASS).

.. list-table::
   :header-rows: 1
   :widths: 44 26 30

   * - Figure
     - C0 of R15
     - Bound
   * - Setup, slow corner (ps, ECO report)
     - +4.6
     - 0 or more
   * - Hold, fast corner, 10 ps uncertainty (ps, ECO report)
     - +2.2
     - 0 or more
   * - Setup and hold at sign-off, worst of both modes (ps, rxe_c0)
     - +14.0, +1.4
     - 0 or more
   * - Worst data-pin transition (ps, rxe_c0)
     - 108.3
     - 120
   * - Static drop, VDD and VSS (rxe_c0)
     - 1.07%, 1.29%
     - 3%
   * - Power, workload run at TT (mW, rxe_c0)
     - 162.6
     - a figure
   * - clk insertion and skew, slow (ps)
     - 327.4, 54.6
     - 380, 60
   * - ctl_clk insertion, slow (ps)
     - 450.0
     - 450 within 30
   * - Utilization
     - 63.79%
     - 62% within one point, missed
   * - Hold buffers, share of cell area
     - 3,685, 1.27%
     - under 7%
   * - SLVT share
     - 10.95%
     - at most 28%
   * - Pin table
     - equal to A0's
     - equal

10 Known limitations
====================

The following items are open at R12 and its steppings.

- In A0 and B0 a burst of minimum-size frames into one bank starts at 88.8%
  of the two-lane rate, because commit asks for bubbles from its first
  stored entry on (Zavijava-RXE Specification, section 6.4). Traffic spread
  over the four banks asks for none. B1 is the fix and starts such bursts at
  the full two-lane rate (section 9).
- A0, B0 and B1 miss the header limit by one cycle in one case, carry out
  an AXI4-Lite access withdrawn by a control reset, and let admission hold
  beats that cannot start a frame (section 12). C0 has none of the three.
- Every stepping places about 122,000 to 124,000 cells at ``LANES`` = 2,
  over the planned size of about 85,000 placed cells within 10%.
- C0 routes at 63.79% utilization, over the 63% that the outline allows
  for the plan's 62% within one point. B0 stands at 63.21%.
- ``LANES`` = 3 and 4 meet neither the start rate nor the header limit
  (section 7), and only ``LANES`` = 2 has been built and checked.
- Memory timing, area and power are typical-only estimates, derated by 10%
  in timing. ``fakeram7_256x32`` has no layout and is an empty cell in the
  GDS.
- The timing models are of ``func`` mode only. Scan shift is timed flat with
  the netlist, the SPEF files and ``rxe_shift.sdc``.
- The timing models have not been compared with flat timing of the tile at
  the chip.

11 Rebuilding
=============

Each stepping is rebuilt from the repository as shown below, in this order.
The hand-off target reads the routed folder of each stepping and never
reruns the flow.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Command
     - Result
   * - ``make route``
     - every stage from synthesis to the routed A0 GDS in ``build/rxe``,
       redone where its inputs changed
   * - ``signoff run signoff/rxe.toml``
     - A0's sign-off, whose parasitics in ``build/signoff/rxe/parasitics``
       the ECO reads
   * - ``make eco``
     - routed B0 in ``build/rxe/b0``, with ``6_final.odb``, ``.def``,
       ``.v``, ``.spef`` and ``.gds``
   * - ``make eco_check equiv_b0``
     - B0's cell budget against A0, and B0's netlist proved equal to A0's
   * - ``signoff run signoff/rxe_b0.toml``
     - B0's sign-off, in ``build/signoff/rxe_b0``
   * - ``make eco_b1``
     - the patched RTL synthesized in ``build/rxe/b1/synth``, and routed B1
       in ``build/rxe/b1``, from B0's database and extraction
   * - ``make eco_b1_check equiv_b1 equiv_b1_b0``
     - B1's frozen layout against B0, B1 proved equal to the patched RTL,
       and B1's difference from B0 at the bubble-request registers
   * - ``signoff run signoff/rxe_b1.toml``
     - B1's sign-off, in ``build/signoff/rxe_b1``
   * - ``make c0_route``
     - C0's RTL and testbench copy in ``build/rxe/c0/src``, and its flow
       from synthesis to the routed GDS in ``build/rxe/c0``
   * - ``make equiv_c0 check_routed_c0``
     - C0 proved equal to its RTL, and its own checks, floorplan against
       A0's DEF included
   * - ``signoff run signoff/rxe_c0.toml``
     - C0's sign-off, in ``build/signoff/rxe_c0``
   * - ``make handoff``
     - the views of section 1 for every stepping, in
       ``build/rxe/handoff/a0``, ``b0``, ``b1`` and ``c0``, each with a
       ``SHA256SUMS`` file
   * - ``make handoff STEPPINGS=a0``
     - the A0 views alone
   * - ``make pin_table``
     - ``doc/pin_order.csv`` again from the routed A0 design
   * - ``make signoff``
     - the flow, every stepping, the whole sign-offs of A0, B0 and C0 in
       ``build/signoff/rxe``, ``rxe_b0`` and ``rxe_c0``, B1's ECO checks,
       proofs and benches, the project's own checks and the views of every
       stepping; ``make signoff_b1`` is B1's whole sign-off

``A0_BUILD``, ``B0_BUILD`` and ``B1_BUILD`` name the routed folders,
``A0_SDC``, ``B0_SDC`` and ``B1_SDC`` the constraints of each stepping, and
``HANDOFF`` the output folder. B0 is handed off with its own constraints,
``constraints/rxe_b0.sdc``. The ECO takes A0's parasitics from A0's
sign-off in ``build/signoff/rxe`` (``ECO_SPEF_DIR``).

12 Errata
=========

12.1 Header write one cycle late in A0, B0 and B1
-------------------------------------------------

In A0, B0 and B1 a header can start its write in cycle 19 after its header
window, one cycle past the limit of 18 cycles of the Zavijava-RXE Interface
Specification, section 4.3. The beats themselves, their addresses and the
completions are correct. Only the time of the first write beat is late.

The case needs all of the following at ``LANES`` = 2, with both write ports
ready:

- a packet's last item whose flush beat finds no free write slot and is
  held in the data packer, such as a 64-byte split frame with a split offset
  of 45 to 63, whose two header beats take both slots,
- next, a split packet whose first item carries two header beats and no
  data beat of its own (split offset 45 to 63 and a frame of more than 64
  bytes), which waits one cycle behind the held beat,
- frames arriving without a gap at the ingress from then on, so that the
  read stream never makes up the cycle, and a later frame whose header
  already takes the 18 cycles of a burst.

Seeded runs of ``+test=refill`` (``make seeds_refill``) show it at 1 of 80
seeds on A0 and 5 of 80 on B1, each time by one cycle and never by more.
B0 has A0's function. B1 asks for fewer bubbles than A0, so its bursts
have fewer gaps in which the stream can catch up. The directed run
``+test=held_flush`` builds the case and gives 19 cycles on A0 and on B1
(``make held_flush_bad``).

The fix is a register of its own for the held flush beat, 512 flops that
an ECO may not add. The C0 stepping carries it and meets the limit at
``LANES`` = 2 (section 9). At three and four lanes the limit is missed for
another cause in every stepping (section 7).


12.2 Withdrawn AXI4-Lite access carried out in A0, B0 and B1
------------------------------------------------------------

In A0, B0 and B1 the slave can carry out an access that never had a
handshake. The slave takes an access when it sees the valids, raises its
ready signals for the next edge and treats that edge as the handshake
without looking at the valids again. A master that is reset with the slave
drops its valids as soon as ``ctl_rst_n`` falls, while the slave's own
domain enters reset three to four cycles later. An access withdrawn in that
gap therefore still takes effect: a register write is made, a ``QUEUE_CMD``
write resets its queue and discards the queue's cached buffers, and a
``SCRATCH`` access is answered before the slave enters reset.

The directed run ``+test=ctl_withdraw`` withdraws a ``DEV_CFG`` write, a
``QUEUE_CMD`` write and ``SCRATCH`` accesses at four phases of the fall. On
A0's and on B1's RTL the ``DEV_CFG`` write takes effect at all four phases,
the four queues lose their buffers and the ``SCRATCH`` accesses are
answered (``make ctl_withdraw_bad``). C0 drops an access whose valids have
fallen by the ready edge, with no effect and no response.

Systems with A0, B0 or B1 must keep the AXI4-Lite master's valids up
until the slave has entered reset, four ``ctl_clk`` cycles after
``ctl_rst_n`` falls, or must not offer an access while a control reset may
be asserted.

12.3 Admission holds beats that cannot start a frame in A0, B0 and B1
----------------------------------------------------------------------

In A0, B0 and B1 admission control can hold a beat that does not start a
frame. The ingress decides ``rx_tready`` a cycle ahead and takes the beat
at the port to be the last of its frame whether or not it is offered, so
while a first beat is taken beat 1 is held, and while the port is idle
before a last beat that beat is held, whenever the owed write beats exceed
``ADMIT_BEATS`` or the frames in flight are full. The room of the skid
buffer is counted the same way, so an idle port costs the next beat a cycle
while a window waits in the skid buffer. No data is lost; only the rate
falls.

Back-to-back 256-byte split frames of every kind over 256 queues, with
refills running and both write ports ready, are the case that matters. On
A0's and on B1's RTL the ingress refuses a beat in 249 of 4,249 cycles and the worst
window of 100 cycles takes 93 beats, against 100 in every window on C0
(``+test=split_rate``, ``make split_rate_bad``). Unsplit 256-byte frames
and the mixed stream of ``+test=workload`` keep ``beat_rate_pct`` at 100.
A last beat offered after a pause while every place in flight is taken is
accepted a cycle late after some pauses (``+test=pause_last``). C0 forms
the admission and room terms for each value of ``rx_tvalid`` and
``rx_tlast`` and meets the rate.
