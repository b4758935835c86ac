..
   ------------------------------------------------------------------
   r13_release_2_0.rst    make signoff for release 2.0
   ------------------------------------------------------------------

======================================
Release 2.0: make signoff of fe06046
======================================

1 Scope
=======

Release 2.0 is A0 (run R12), its B0 and B1 steppings, and the C0 stepping
of record ``r13_c0.rst`` (run R13). It was checked by ``make signoff`` in
a fresh clone of commit fe06046, placed beside the project checkout so
that the locked limits were found, with an empty HOME, ``THREADS`` = 8 and
``SIGNOFF_JOBS`` = 4. The run rebuilt every stage of A0 from synthesis,
made B0 and B1 by their ECO scripts and C0 by its own flow with its closing
ECO, and ran the three whole sign-offs of A0, C0 and B0 (``rxe``,
``rxe_c0``, ``rxe_b0``) one after another, with B1's ECO, proofs and
benches, C0's benches, directed runs, proof and own checks, the model
runs, the hand-off and the own checks beside them. B1's whole sign-off is
not part of this run (``make signoff_b1``; last run for release 1.1). It
started at 15:00:44 and ended at 20:21:42, after 19,258 s (5 h 21 min).

2 Duration
==========

Each step starts once the steps it needs have passed. One whole sign-off
holds up to 36 GB at its peak, so the three run one at a time; the order
among them is the scheduler's, which started C0's sign-off while B0's ECO
was running. The table gives the steps that set the run's length, as
printed by the run.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Seconds
   * - A0 flow, synthesis to GDS
     - 15:00:44
     - 890
   * - A0 sign-off, ``-j 4``
     - 15:15:34
     - 5,945
   * - C0 sign-off, ``-j 4``
     - 16:54:39
     - 6,504
   * - B0 sign-off, ``-j 4``
     - 18:43:03
     - 5,919
   * - Whole run
     - 15:00:44
     - 19,258

The other steps ran beside a sign-off or the A0 flow and added no time:
C0's flow through its closing ECO (1,150 s, beside A0's sign-off, which
took 5,945 s against 5,221 s in release 1.1's check), the model runs
(432 s), the B0 ECO (181 s), B1's synthesis, ECO, proofs and benches, C0's
benches and directed runs (22 s), the seeded refill figures (85 s), C0's
proof (41 s) and own checks (39 s), the own checks of the flow (at most
315 s each) and the hand-off of the four steppings (578 s).

3 Verdicts
==========

Every stage rebuilt to the figures of R12 and R13: the routed DEFs of A0,
B0, B1, C0's flow and C0 after its closing ECO are equal, line for line
outside their headers, to those of the project checkout's builds. The three sign-offs ended as follows.

.. code-block:: text

   SIGNOFF PASS rxe: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS rxe_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rxe_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The lock check ran in each sign-off and passed (0 of 1 locked files missing
or changed). The rows that ``--record`` wrote into ``runs/signoff.csv``
equal the committed ones. The table below gives the main items.

.. list-table::
   :header-rows: 1

   * - Item
     - rxe (A0)
     - rxe_b0 (B0)
     - rxe_c0 (C0)
   * - setup/func/SS
     - +23.7 ps
     - +23.6 ps
     - +14.0 ps
   * - hold/func/FF and hold/shift/FF
     - +4.4 ps at 5 ps
     - +8.3 ps at 10 ps
     - +1.8 ps at 10 ps
   * - Worst data-pin transition
     - 137.2 ps of 160
     - 107.4 ps of 120
     - 107.2 ps of 120
   * - Static drop, VDD / VSS
     - 0.98% / 1.16%
     - 0.88% / 1.16%
     - 0.97% / 1.35%
   * - Power, workload run at TT
     - 160.3 mW
     - 160.7 mW
     - 163.3 mW
   * - Mutants, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
     - 29 of 30 / 17 of 20
   * - Coverage, lines / branches
     - 100% / 100%
     - 100% / 100%
     - 100% / 100% (2,101 lines, 778 branches, extra benches included)

Beside the sign-offs: ``make c0_route`` gave utilization 63.94%, 7,403
hold buffers (2.43% of the cell area) and SLVT 15.61%, as R13. C0's own
checks against A0's routed DEF passed, ``make equiv_c0`` proved C0's routed
netlist equal to its RTL, its 16 scan chains shifted with no mismatch, and
its benches passed: 17 of 17 bench runs on C0's copy, ``+test=held_flush``
at 18 cycles on C0 and 19 on A0's and B1's RTL (both failures expected),
``+test=held_flush_one`` at 18, ``+test=drop_stall`` at 2 cycles on C0 and
26 on the planted copy. The run's log prints the failing inner runs of the
planted cases as ``FAIL`` lines; each planted step passed because its check
failed as required. The seeded refill figures of A0 and B1 equal the open
item ``header_limit_seeds``. The hand-off's pin table of each of the four
steppings equals the pin order (2,187 pins). The model runs, B1's ECO,
proofs and benches and every own check passed: 33 of 33 steps.

4 Not checked or open
=====================

- B1's whole sign-off is not part of this run; it was last run for release
  1.1 (r12_b1). B1's RTL patch and A0's RTL are unchanged since that
  release's commit e9465e7, and B1's routed DEF rebuilt here equals the
  project checkout's build; its sign-off configuration has gained the two
  extra benches named in the README since.
- C0's utilization of 63.94% misses the 61 to 63% window
  (``c0_routed_utilization``), and B0 stands at 63.21%.
- A0, B0 and B1 keep the header-limit miss of the seeded refill run
  (``header_limit_seeds``); C0 is its fix.
- The other open items of records ``r12_signoff.rst``, ``r12_b1_eco.rst``
  and ``r13_c0.rst`` stand.
