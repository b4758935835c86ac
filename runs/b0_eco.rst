..
   ------------------------------------------------------------------
   b0_eco.rst    B0 hold and transition ECO on run R11
   ------------------------------------------------------------------

==================================
B0 ECO: hold and transition on R11
==================================

1 Stepping
==========

The B0 stepping keeps the function, the clock tree, the memories and the
pins of A0, and tightens two limits. Everything else stays at the base
limits of the sign-off configuration. The B0 figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - A0
     - B0
   * - Hold uncertainty, fast corner, func and shift
     - 5 ps
     - 10 ps
   * - Data-net transition
     - 160 ps
     - 120 ps
   * - Setup, slow corner
     - 740.7 ps, 22 ps uncertainty, 5% OCV
     - same
   * - Clock-net transition
     - 80 ps
     - same
   * - SLVT share of cells
     - at most 28%
     - same
   * - Cells added, of A0's instances
     - none
     - fewer than 4%
   * - Cells moved or resized, of A0's instances
     - none
     - fewer than 3%
   * - Flops added
     - none
     - none
   * - Hold buffers of A0 and B0, of standard-cell area
     - none
     - under 7%

The B0 constraints are ``constraints/rxe_b0.sdc``, which reads A0's
``constraints/rxe.sdc`` and then sets the hold uncertainty to 10 ps (25 ps
between ``clk`` and ``ctl_clk``, with the 15 ps of the integration on top,
as in A0) and the design's transition limit to 120 ps. The sign-off
configuration is ``signoff/rxe_b0.toml``. It holds B0's hold uncertainty
by named clock entries, lists the frozen views against A0's routed DEF,
and excepts only the fill and the scan enable tree buffers from the frozen
placement.

2 The ECO
=========

``make eco`` runs ``eco/eco.tcl`` on A0's routed database
(``ECO_INPUT``, by default the build folder) with the sign-off's
extraction of A0 (``ECO_SPEF_DIR``, one SPEF for each corner, by default
the folder that ``make signoff`` gives A0's sign-off) and writes B0 into
``ECO_OUTPUT``, by default ``ECO_INPUT/b0``, under A0's file names, GDS
included. The script reads the SPEF of each corner, takes out the fill,
opens an incremental global route and marks every A0 cell dont_touch.
The scan enable tree is mended first, then ``repair_design`` buffers the
remaining data nets, and ``repair_timing -hold`` repairs hold to 8 ps
past the SDC's 10 ps. Cells that the repair moved are put back at their
A0 places. Every unchanged cell is locked while the new and resized
cells are legalized. Nets whose pins, cells or wires changed lose their
wires, and the incremental global route and a detailed route wire them
again. The rows are filled, and the DEF, netlist, database and SPEF are
written as in A0's finish. The tree cells that were dont_touch in A0 are
dont_touch again in the B0 database.

2.1 Scan enable tree
--------------------

In R11 the clock-tree stage splits the scan enable leaves that the tree
builder stretched (51 leaves, 175 more leaf buffers), and each new leaf
buffer is fed from the level-1 branch net of the leaf it came from. Some
branch nets therefore drive up to 26 leaf buffers instead of 4, spread
over a wider area. On the sign-off's extraction of R11 three such nets
read 113.9 to 149.9 ps with their ``BUFx12f`` drivers, which is already
the largest size that the ECO may use. Resizing alone left 11 leaf
inputs over the 120 ps limit on the B0 extraction of the first ECO of
R11, as shown below.

.. code-block:: text

   scan enable leaf scan_enable_1_342       149.9 ps, as BUFx12f_ASAP7_75t_R   149.9 ps
   B0, extracted
     pins over the transition limit     scan_enable 11 data 0

The ECO now takes every scan enable driver, leaves first and then level
by level toward the root, so that a branch is judged with the copies
that its leaves put on it. A driver whose net exceeds 108 ps (120 ps
less a 10% margin) on the sign-off's extraction is resized to the
smallest larger drive of ``BUFx6f``, ``BUFx8``, ``BUFx10`` and
``BUFx12f`` that meets it. Where the largest size still misses, the
driver is copied. The copy is the same cell on the same input net, it
takes the half of the loads on the far side from the driver, split
across the wider side of their spread, and it is placed at the load
nearest the centre of its half and kept dont_touch like the rest of the
tree. A net that a copy changed has no sign-off extraction, so the
driver and its copy are judged again on the estimate of their new wires
and copied again until both meet 108 ps. ``ECO_ENABLE_COPIES`` (64)
bounds the copies, and the ECO stops with an error above it.

The ECO, GDS included, took 4 minutes 19 seconds at ``THREADS`` = 4. The
detailed route ended with no violation, and the router did not stop on
a pin without an access point.

3 Results
=========

The figures of this section come from the ECO of R11 at
``/work/main/build/rxe`` with the sign-off's parasitics of R11, written
to a build folder of its own. Hold ends under 0 ps and under the 8 ps
margin at the fast corner are listed below by class, with 10 ps of
uncertainty. An input is a path from a data port, a scan path ends on a
scan input or starts at ``scan_in``, and the rest run between registers
or into memories. The figures are the ECO's own report, on the
sign-off's parasitics before and on a fresh extraction after.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 12 12

   * - Hold ends at the fast corner
     - Input
     - Scan
     - Register, memory
     - Worst (ps)
     - Setup (ps)
   * - A0, under 0 ps
     - 0
     - 0
     - 0
     - +1.7
     - +24.2
   * - A0, under 8 ps
     - 24
     - 458
     - 1
     - 
     - 
   * - B0, under 0 ps
     - 0
     - 0
     - 0
     - +9.5
     - +16.7
   * - B0, under 8 ps
     - 0
     - 0
     - 0
     - 
     - 

Pins over the 120 ps transition limit are listed below by net class,
from the same report at the worst corner.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Pins over 120 ps
     - Scan enable
     - Other data nets
     - Worst (ps)
   * - A0, sign-off parasitics
     - 11
     - 5
     - 149.9
   * - B0, first ECO of R11, resizing only
     - 11
     - 0
     - 152.7
   * - B0, extracted
     - 0
     - 0
     - under 120

The scan enable drivers that the ECO changed are listed below, with the
worst pin of their net on the sign-off's extraction of A0 and on the
B0 extraction. The worst scan enable net of B0 is the untouched leaf
``scan_enable_0_921`` at 106.2 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 22 12 36

   * - Driver
     - Change
     - A0 (ps)
     - B0 (ps)
   * - ``scan_enable_0_313``
     - ``BUFx4f`` to ``BUFx6f``
     - 117.6
     - 85.8
   * - ``scan_enable_1_316``
     - one copy
     - 113.9
     - 79.8, copy 72.1
   * - ``scan_enable_1_342``
     - one copy
     - 149.9
     - 98.6, copy 71.2
   * - ``scan_enable_1_350``
     - three copies
     - 139.2
     - 15.2, copies 41.6, 12.2, 11.6
   * - ``scan_enable_2_86``
     - ``BUFx4`` to ``BUFx8``
     - 78.4
     - 81.6

The level-2 driver ``scan_enable_2_86`` feeds ``scan_enable_1_350``, and
the three copies on its net raised it from 78.4 ps to 157.5 ps on the
estimate, so it was resized as well.

The cells touched by the ECO and the bounds of the stepping are given
below, from ``make eco_check`` (``scripts/check_eco.py``) on the two
DEFs. A0 has 133,550 instances, fill and taps left out.

.. list-table::
   :header-rows: 1
   :widths: 44 26 30

   * - Figure
     - B0
     - Bound
   * - Cells added
     - 4,379 (3.28%): 4,364 hold buffers, 10 transition buffers, 5 scan enable copies
     - fewer than 4%
   * - Cells moved or resized
     - 2 (0.00%): ``scan_enable_0_313`` and ``scan_enable_2_86``
     - fewer than 3%
   * - Cells removed
     - 0
     - none
   * - Flops
     - 28,705, none added
     - none added
   * - Hold buffers of A0 and B0
     - 10,771, 3.70% of standard-cell area
     - under 7%
   * - SLVT share
     - 10.43%
     - at most 28%
   * - Nets routed again
     - 8,756
     - 
   * - Router DRC markers
     - 0
     - none

``make equiv_b0`` proved the B0 netlist equal to A0's, register by
register with scan shift included, in 13 s. ``make eco_bad`` fails the
planted B0 of ``tests/cases/eco_b0_bad.def`` on its added flop, its
cells added and resized and its hold-buffer area.

4 Sign-off
==========

The sign-off command's frozen, equiv, slack and electrical checks were
run on the B0 of R11 (runs ``r11_b0`` and, after its frozen exception list
lost ``FILLER_*``, which matched no change, ``r11_b0_frozen``). All four
pass, as shown below. The whole sign-off of B0 has not been run.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 938 s
   PASS  electrical   13 of 13 items passed, 1715 s
   PASS  slack        36 of 36 items passed, 1721 s
   PASS  frozen       7 of 7 items passed, 424 s
   slack setup/func/SS 0.026991 ns, u_commit.wb_valid[0] to u_commit.u_state_ram_1 addr_in[3]
   slack hold/func/FF 0.003213 ns, rx_tdata[359] to u_ingress.entry[1043] D
   electrical slew/func/SS 0 pins over; worst g_lane[0].u_lane._15245_/A 0.107 ns (at most 0.12)

The hold uncertainty there is B0's 10 ps, so the same end would read
+8.2 ps at A0's 5 ps. ``make signoff``
(``scripts/signoff_all.sh``) writes A0's sign-off to
``build/signoff/rxe``, whose parasitics the ECO reads by default, then
runs ``make eco``, ``make eco_check``, ``make equiv_b0`` and the sign-off
of ``signoff/rxe_b0.toml`` into ``build/signoff/rxe_b0``.

On R10, where the tree had no split leaves and resizing was enough, the
slack and electrical checks passed on B0 with a setup slack of +7.42 ps,
a fast-corner hold slack of +1.74 ps on the input path from
``rx_tdata[248]``, and a worst transition of 107.8 ps at the slow corner.
That hold end read +8.3 ps in the flow, so the 8 ps margin was all but
spent on the input budgets' reference register.

5 Not checked
=============

The whole sign-off was not run on the B0 of R11. The copies are judged
before routing on the estimate of their changed wires, which read
``scan_enable_1_350`` at 125.1 ps after its first copy where the B0
extraction later read its whole branch under 42 ps, so that net took
two more copies than it needed. The open items of ``signoff/pending``
stand under the key ``rxe``, which does not cover ``rxe_b0``, so a whole
B0 run shows A0's open items as new failures. No bench, gate-level
simulation or scan shift was run on the B0 netlist, which rests on its
equivalence with A0's.
