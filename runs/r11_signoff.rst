..
   ------------------------------------------------------------------
   r11_signoff.rst    run R11 and its whole sign-off
   ------------------------------------------------------------------

=============================
R11: closure run and sign-off
=============================

1 Scope
=======

Run R11 is the first layout of the RTL with the data-walk fix of review row
DR27 (commit e19c8cb), built from synthesis at ``THREADS`` = 8 with the
flow of commit 386f9db. It takes the power grid of trial R11a, the memory
clock buffers and the hold view of trial R11b, and one change of its own:
scan-enable leaves that the clock tree stretched past their span are split
again after the tree (51 leaves, 175 buffers). The core outline now comes
from the frozen settings, so the new netlist kept the die of the freeze.
A clean-checkout CI run of commit 037f0b1 rebuilt R11 with the same placed
and routed figures (18 of 18 steps passed in 28 minutes 49 seconds, empty
HOME, beside the whole sign-off run).

2 Figures
=========

The table below compares R11 with R10. Flow figures come from the routed
summary and report, sign-off figures from the whole run ``r11_full``.

.. list-table::
   :header-rows: 1

   * - Figure
     - R10
     - R11
   * - Cells, synthesized / placed / routed
     - 101,772 / 124,599 / 131,922
     - 103,265 / 125,571 / 133,503
   * - Routed setup, slow, flow (ps)
     - +2.6
     - +11.0
   * - Routed hold, fast, flow / sign-off (ps)
     - +5.0 / -2.19
     - +3.1 / +3.1
   * - clk insertion and skew, slow (ps)
     - 315.3, 69.4
     - 334.3, 54.6
   * - clk insertion and skew, fast (ps)
     - 194.4, 51.1
     - 211.9, 39.2
   * - ctl_clk insertion, slow (ps)
     - 446.2
     - 444.8
   * - Static drop, VDD / VSS (sign-off)
     - 4.45% / 4.03%
     - 1.19% / 1.36%
   * - Bump pads, VDD / VSS
     - 30 / 30 on M9, 50 um pitch
     - 56 / 42 on the Pad layer, 40 um pitch
   * - Utilization, aspect
     - 62.77%, 1.203
     - 63.05%, 1.203
   * - SLVT share
     - 13.01%
     - 10.77%
   * - Hold buffers, of cell area
     - 5,878, 2.08%
     - 6,407, 2.29%
   * - Scan chains
     - 16 of 1,790 to 1,791 flops
     - 16 of 1,794 flops, one lockup latch

The drop maps read the worst points of both rails in the top row of cells
at the north edge, beyond the last row of VSS pads. The sign-off's power
run gives 160.4 mW, 90.1 mW of it in the memories (their Liberty figures
plus the locked ``macro_mw`` allowance).

3 Whole sign-off
================

The whole sign-off ran on R11 at commit 386f9db's flow with ``-j 6`` and
``--record``, in 2 hours 32 minutes, on a machine shared with the trial R11d
and the CI run. Its verdict was SIGNOFF FAIL. Every check of the design
passed, and the record failed only because ``signoff/pending`` still held
the row ``rxe:record:run`` for the missing record when the run started.
The run wrote its figures to ``runs/signoff.csv`` all the same. The row was
removed afterwards, and the whole run has not been repeated. The lines
below are from its log.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      9 of 9 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 104 s
   PASS  placement    4 of 4 items passed, 123 s
   PASS  design       14 of 14 items passed, 132 s
   PASS  structure    7 of 7 items passed, 142 s
   PASS  grid         7 of 7 items passed, 276 s
   PASS  crossings    3 of 3 items passed, 522 s
   PASS  equiv        6 of 6 items passed, 997 s
   PASS  coverage     7 of 7 items passed, 1327 s
   PASS  lvs          7 of 7 items passed, 1440 s
   PASS  bench        16 of 16 items passed, 1842 s
   PASS  electrical   13 of 13 items passed, 2075 s
   PASS  parasitics   3 of 3 items passed, 2080 s
   PASS  slack        36 of 36 items passed, 2089 s
   PASS  corners      11 of 11 items passed, 2090 s
   PASS  rtl          7 of 7 items passed, 2360 s
   PASS  power        4 of 4 items passed, 2857 s
   PASS  ir           2 of 2 items passed, 3626 s
   PASS  macros       19 of 19 items passed, 3739 s
   PASS  routing      5 of 5 items passed, 4572 s
   PASS  gatesim      24 of 24 items passed, 4927 s
   PASS  drc          3 of 3 items passed, 6843 s
   PASS  mutants      2 of 2 items passed, 6964 s
   PASS  exceptions   3 of 3 items passed, 9084 s
   PASS  constrained  19 of 19 items passed, 9086 s
   PASS  clocks       16 of 16 items passed, 9087 s
   PASS  sdc          23 of 23 items passed, 9090 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/run: nothing fails under the pending row rxe:record:run: remove the row
           note: 19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rxe (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

Its timing reports give +27.4 ps of setup at SS and +3.1 ps of hold at FF
(``rx_tdata[144]``), where the flow's own finish report reads +11.0 ps and
+3.1 ps. The workload run gives ``beat_rate_pct`` and ``start_rate_pct`` of
100.0. The mutant draw caught 29 of 30 and, in control logic, 18 of 20 with
one more found equivalent; the survivors are listed in the README.

The planted-fault equivalence run (``make equiv_bad``) on R11 ended in a
counterexample at ``cpl_data[63]`` in 6 minutes 3 seconds on four threads.

4 Utilization and trial R11d
============================

R11's cells cover 63.05% of the core with the memories, 0.05 points over
the target, because the data packer fix and the split scan-enable leaves
added about 216 um2 to an outline fixed at the freeze. The record of trial
R11c found that the placer keeps the buffers of its first timing passes,
which were 15,911 of R10's placed cells. Trial R11d is R11 with those
buffers dropped (``-keep_resize_below_overflow 0``) and a placement density
of 0.60, which R11c found to leave the cache channels routable. Its figures
are below. The scan-enable slews that ruled out R11c did not come back,
because the tree's stretched leaves are now split.

.. list-table::
   :header-rows: 1

   * - Figure
     - R11
     - R11d
   * - Routed cells
     - 133,503
     - 129,536
   * - Utilization
     - 63.05%
     - 62.80%
   * - Routed setup, slow / hold, fast, flow (ps)
     - +11.0 / +3.1
     - +22.0 / +4.4
   * - Global-route overflow (tracks)
     - 45
     - 354
   * - clk skew, slow / fast (ps)
     - 54.6 / 39.2
     - 49.1 / 37.7
   * - Hold buffers, of cell area
     - 2.29%
     - 1.60%

R11d was made in a separate checkout while the whole sign-off ran on R11,
and it was not taken into the flow, because a new layout would need a new
whole sign-off. The sign-off command was not run on R11d, and its placed
timing report was not made. The utilization row stays open in pending
until a run with this change is signed off.

5 Not run
=========

- The whole sign-off of the B0 stepping. Its frozen, equiv, slack and
  electrical checks were run on B0 of R11 and pass (record of the B0 ECO).
- ``make signoff`` from a clean checkout, which rebuilds both steppings and
  runs both whole sign-offs.
