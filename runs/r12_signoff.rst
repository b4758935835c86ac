..
   ------------------------------------------------------------------
   r12_signoff.rst    run R12, make signoff and the B0 stepping
   ------------------------------------------------------------------

==========================================
R12: make signoff from a clean checkout
==========================================

1 Scope
=======

Run R12 is R11 with one change in global placement. The timing-driven
placer keeps none of the buffers and sizes of its early timing passes, and
the target density is 0.60 (trial R11d, record of run R11c, section 4). The
RTL is that of commit e19c8cb, the outline that of the freeze. R12 was made
by ``make signoff`` in a fresh clone of commit 42c508f, with an empty HOME,
at ``THREADS`` = 8 and ``SIGNOFF_JOBS`` = 6. The run rebuilt every stage
from synthesis, ran the whole sign-off of A0 (run ``r12_a0``), made B0 by
``make eco``, proved it against A0, ran the whole sign-off of B0 (run
``r12_b0``) and then every own check.

While the A0 sign-off ran, the B0 ECO's first output left one data pin at
121.05 ps against the 120 ps limit, behind a BUFx2 that repair_design had
added and judged on estimated wires. The ECO gained a round on the
extracted wires that gives such a buffer the next size (commit 17b2d46),
and that commit was pulled into the clone before ``make signoff`` reached
its ECO step. The A0 stages and the A0 sign-off read no file that the pull
changed. B0 is therefore the ECO of commit 17b2d46 on the A0 of commit
42c508f.

2 A0 figures
============

The table below compares R12 with R11. Flow figures come from the routed
summary and report, sign-off figures from ``r12_a0`` and ``r11_full``.

.. list-table::
   :header-rows: 1

   * - Figure
     - R11
     - R12
   * - Cells, synthesized / placed / routed
     - 103,265 / 125,571 / 133,503
     - 103,265 / 122,015 / 129,536
   * - Placed setup, slow (ps)
     - +32.2
     - -12.4, one path (``cpl_ready``)
   * - Routed setup, slow, flow / sign-off (ps)
     - +11.0 / +27.4
     - +22.0 / +23.7
   * - Routed hold, fast, flow / sign-off (ps)
     - +3.1 / +3.1
     - +4.4 / +4.4
   * - Global-route overflow (tracks)
     - 45
     - 354
   * - Router DRC markers, antennas
     - 0, 0
     - 0, 0
   * - Utilization, aspect
     - 63.05%, 1.203
     - 62.80%, 1.203
   * - clk insertion and skew, slow (ps)
     - 334.3, 54.6
     - 323.8, 49.1
   * - clk insertion and skew, fast (ps)
     - 211.9, 39.2
     - 208.0, 37.7
   * - ctl_clk insertion, slow / fast (ps)
     - 444.8 / 259.4
     - 447.0 / 261.5
   * - SLVT share
     - 10.77%
     - 14.12%
   * - Hold buffers, of cell area
     - 6,407, 2.29%
     - 4,541, 1.60%
   * - Static drop, VDD / VSS (sign-off)
     - 1.19% / 1.36%
     - 0.98% / 1.16%
   * - Power, of it memories (sign-off, mW)
     - 160.4, 90.1
     - 160.3, 90.1
   * - Scan chains
     - 16 of 1,794 flops, one lockup latch
     - 16 of 1,794 flops, two lockup latches

The placed report misses by 12.4 ps on one input path (``cpl_ready`` to
``u_cpl.packets_done[0]``, 427 um of wire), which the repair after the tree
closes. Global routing reports 354 tracks of overflow on 345 gcell edges,
which detailed routing cleared. The SLVT share rose because the placement
now buffers the finished placement instead of keeping the early passes'
cells, and setup repair after the tree swaps more cells to SLVT. It is well
under the 28% limit.

3 A0 sign-off
=============

The whole sign-off of A0 (``signoff run signoff/rxe.toml -j 6 --record``)
took 4,202 s and ended as shown below.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1159 s
   PASS  ir           2 of 2 items passed, 2766 s
   PASS  drc          3 of 3 items passed, 3953 s
   PASS  mutants      2 of 2 items passed, 4192 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxe: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The lock check had nothing to compare in the clone, because the locked
copy of the limits is found beside the project folder, not in the clone.
A separate ``signoff run signoff/rxe.toml --only lock`` in the project's
own checkout passed it (2 of 2 items). The worst items read as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - r12_a0
   * - setup/func/SS
     - +23.7 ps, Toeplitz ``pair_high[62]`` to ``sum[31]`` of lane 0
   * - hold/func/FF, hold/shift/FF
     - +4.4 ps, Toeplitz ``chunk_high[160]`` to the scan input of
       ``chunk_low[162]`` of lane 1
   * - slew/func/SS
     - 137.2 ps against 160, at ``rebuffer117418/A``
   * - drop/VDD, drop/VSS
     - 0.98% at a clock leaf buffer, 1.16% in the top row of cells
   * - clock slew, port skew (clk, SS)
     - 42.3 ps against 60, 21.5 ps against 37.0

The mutant draw left the three survivors listed in the README
(``rxe_commit.sv:916``, ``rxe_qsel.sv:277`` and ``rxe_qsel.sv:202``).
Its figures are the rows of ``runs/signoff.csv`` under ``rxe``, written by
the run's ``--record``.

4 B0 ECO
========

``make eco`` read R12's routed database and the parasitics of ``r12_a0``.
Its report reads as follows (hold margin 8 ps over the 10 ps uncertainty,
data nets aimed 10% under 120 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - A0, sign-off parasitics
     - B0, extracted
     - B0 after the transition round
   * - Setup, slow (ps)
     - +14.0
     - +12.2
     - +12.2
   * - Hold, fast, 10 ps uncertainty (ps)
     - -0.6, 8 ends under 0
     - +9.0
     - +9.0
   * - Hold ends under 8 ps (input, scan, memory, register)
     - 5, 1,088, 14, 17
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Pins over 120 ps (scan enable, data)
     - 2, 10
     - 0, 1
     - 0, 0

The scan-enable driver ``scan_enable_2_85`` took a BUFx6f, and
``scan_enable_1_342``, still at 124.5 ps as a BUFx12f, was copied onto its
own input with 10 of its loads. The ECO added 4,264 cells, resized one and
routed 8,387 nets again, with no router DRC marker. The transition round
gave the added buffer ``load_slew145039`` a BUFx3 in place of a BUFx2 and
routed its two nets again. The ECO check against A0's DEF reads 3.29%
added, 0.00% moved or resized, no added flop, no moved memory, hold buffers
of A0 and B0 at 3.00% of the standard-cell area and SLVT at 13.67%, all
within their bounds. ``make equiv_b0`` proved B0's netlist equivalent to
A0's.

5 B0 sign-off
=============

The first whole sign-off of B0, made by ``make signoff``, gave SIGNOFF FAIL
on two checks. The ir check could not run, because the B0 configuration
still held the M9 feed points of R10, which lie on no wire of the Pad-layer
grid (``power.sources: ['M9', 58.66, 8.66] lies on no wire of VDD``). The
frozen check failed on its exception ``scan_enable_*``, which matched no
change. Every other check passed, with +23.6 ps of setup and +8.3 ps of
hold at 10 ps uncertainty. The feed points were generated again from the
routed pads, the own feed-point check now covers the B0 configuration too,
and the exception was removed (commit 3accc18). The whole sign-off of B0
was then run again on the same B0 database, with ``--record``.

6 Own checks
============

``make signoff`` then ran every own check on R12. Thirteen of its fifteen
steps passed, among them the planted bad inputs (16 of 16 rejected), the
floorplan, routed and feed-point checks, the scan chains traced on the
routed DEF, the routed clock and size targets, the shift simulation (16
chains, 1,802 bits each), the four-state reset run, the start log and
buffer walk, and the routed netlist's equivalence with the RTL together
with the planted fault that it must find. The two that failed were the B0
sign-off (section 5) and the slack check, which read the placed setup
estimate of -12.4 ps as not listed. That figure now stands in
``signoff/pending`` with its cause. The check was not run again in the
clone.

7 Hand-off views
================

``make handoff`` built the views of both steppings from R12 and its B0. The
pin tables of both equal ``doc/pin_order.csv`` (2,187 pins), and the
abstracts of A0 and B0 are the same file. The port slacks and the model
figures are in the integration notes, sections 4.2 and 8.

The second whole sign-off of B0 (``signoff run signoff/rxe_b0.toml -j 6
--record``) took 3,852 s and passed.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 381 s
   PASS  ir           2 of 2 items passed, 2192 s
   PASS  drc          3 of 3 items passed, 3725 s
   SIGNOFF PASS rxe_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

It reads +23.6 ps of setup, +8.3 ps of hold at the fast corner with 10 ps
uncertainty, a worst data transition of 107.4 ps against 120, a drop of
0.88% on VDD and 1.16% on VSS, and 160.7 mW. Its rows are those under
``rxe_b0`` in ``runs/signoff.csv``.
