..
   ------------------------------------------------------------------
   r12_release_1_1.rst    make signoff for release 1.1
   ------------------------------------------------------------------

======================================
Release 1.1: make signoff of e9465e7
======================================

1 Scope
=======

Release 1.1 is A0 and B0 as in release 1.0 and the B1 stepping of record
``r12_b1_eco.rst``. It was checked by ``make signoff`` in a fresh clone of
commit e9465e7, placed beside the project checkout so that the locked limits
were found, with an empty HOME, ``THREADS`` = 8 and ``SIGNOFF_JOBS`` = 4.
The run rebuilt every stage from synthesis (run R12 again), made B0 and B1
by their ECO scripts, and ran the three whole sign-offs (``r12_a0``,
``r12_b0``, ``r12_b1``) one after another, with the ECOs, proofs, model
runs, B1 benches, hand-off and own checks beside them. It started at
00:38:48 and ended at 05:35:12, after 17,784 s (4 h 56 min).

2 Duration
==========

Each step starts once the steps it needs have passed. One whole sign-off
holds up to 36 GB at its peak, so the three run one at a time. The table
below gives the steps that set the run's length, as printed by the run.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Seconds
   * - Flow, synthesis to GDS
     - 00:38:48
     - 787
   * - A0 sign-off, ``-j 4``
     - 00:51:55
     - 5,221
   * - B0 ECO
     - 02:18:56
     - 137
   * - B0 sign-off, ``-j 4``
     - 02:21:13
     - 5,244
   * - B1 sign-off, ``-j 4``
     - 03:48:37
     - 6,395
   * - Whole run
     - 00:38:48
     - 17,784

The other steps ran beside a sign-off and added no time: the model runs
(404 s), the B1 synthesis (26 s) and benches (25 s), the directed commit
run, the own checks of the flow (at most 249 s each), the B1 ECO (270 s),
its checks and proofs (at most 29 s each) and the hand-off of the three
steppings (310 s). Release 1.0's check, with two sign-offs at ``-j 6`` and
the own checks after them, took 5 h 12 min. This check holds a third
sign-off and took 4 h 56 min, inside six hours but not by much. The B1
sign-off took 6,395 s against 5,221 s and 5,244 s for A0 and B0, although
nothing else ran beside it; its first run in the project checkout took
84 min at ``-j 5``.

3 Verdicts
==========

Every stage rebuilt to the figures of R12 and of record
``r12_b1_eco.rst``. The three sign-offs ended as follows.

.. code-block:: text

   SIGNOFF PASS rxe: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS rxe_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rxe_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The lock check ran in each sign-off and passed (0 of 1 locked files missing
or changed). The rows that ``--record`` wrote into ``runs/signoff.csv``
equal the committed ones. The table below gives the main items.

.. list-table::
   :header-rows: 1

   * - Item
     - r12_a0
     - r12_b0
     - r12_b1
   * - setup/func/SS
     - +23.7 ps
     - +23.6 ps
     - +23.5 ps
   * - hold/func/FF
     - +4.4 ps at 5 ps
     - +8.3 ps at 10 ps
     - +8.3 ps at 10 ps
   * - Worst data-pin transition
     - 137.2 ps of 160
     - 107.4 ps of 120
     - 107.4 ps of 120
   * - Static drop, VDD / VSS
     - 0.98% / 1.16%
     - 0.88% / 1.16%
     - 0.88% / 1.16%
   * - Power
     - 160.3 mW
     - 160.7 mW
     - 160.7 mW
   * - Mutants, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
     - 29 of 30 / 17 of 20
   * - Coverage, lines / branches
     - 100% / 100%
     - 100% / 100%
     - 99.8% / 99.7%

The B0 ECO added 4,264 cells and resized one, with setup +12.2 ps and hold
+9.0 ps in its report. The B1 ECO changed 19 registers, added 333 cells and
removed 153, moved and resized none, routed 488 nets again with no router
DRC marker, and reported setup +12.0 ps and hold +9.0 ps. ``make equiv_b1``
proved B1 equal to the patched RTL, and ``make equiv_b1_b0`` found 18
differing points, all at the bubble-request registers. The hand-off's pin
table of each stepping equals the pin order (2,187 pins). The model runs,
the B1 benches, the directed commit run and every own check passed.

4 Not checked or open
=====================

- The checks added after commit e9465e7 (the bubble bound of the directed
  commit run and the directed refill bench) are not part of this run. They
  change B1's sign-off configuration by two extra benches and no design
  file.
- The open items of records ``r12_signoff.rst`` and ``r12_b1_eco.rst``
  stand, among them the header-limit miss of seeded ``+test=refill`` runs.
