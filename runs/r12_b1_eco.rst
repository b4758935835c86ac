..
   ------------------------------------------------------------------
   r12_b1_eco.rst    B1 stepping, functional ECO on B0 of R12
   ------------------------------------------------------------------

========================================
R12 B1: bubble rules by functional ECO
========================================

1 Cause and fix
===============

In A0 and B0 a burst of minimum-size frames into the queues of one bank
starts at 88.8% of the two-lane rate (``+test=bank``). Commit counted its
write-buffer entries two cycles late and added the last commit and the
commit in progress, so behind two back-to-back dispatches its need ran 3,
4, 3, 2 against a threshold of 2 while the bank never held more than two
entries. The refill unit counted the push cycle of a transfer into an
empty bank queue as a wait cycle and asked after one blocked cycle. B1
counts commit's entries exactly and asks above 3, no longer counts the push
cycle, and at two lanes lets a refill wait three blocked cycles, which only
a queue command can cause (Zavijava-RXE Specification, section 6.4). The
change is ``eco/b1_rtl.patch`` and the testbench's ``eco/b1_tb.patch``,
which ``make b1_src`` applies to a copy, so A0 and B0 build unchanged.

2 Model and bench
=================

The commit-pipeline model, at the RTL's rules, reproduces A0's burst (72
requests, 178 cycles to the 80th start) and gives B1's (none, 157 cycles).
With B1's rules neither unit asks at two lanes, and the write buffer does
not overflow at two, three and four lanes. It needs 17 entries at four
lanes with B1's rule (16 with A0's) and holds 18. ``make model`` ran every
run in 6 min 44 s, the slowest 72 s of the 300 s limit.

The bench figures below come from ``make bench_b1`` and ``make bench_b1_a0``
(two lanes) and ``make lanes_b1``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - One-bank burst, share of ``LANES``/4 starts a cycle
     - A0 RTL, two lanes
     - B1, two lanes
     - B1, three / four lanes
   * - ``+test=bank``, forty stocked queues, refills stopped
     - 88.8% (fails)
     - 100.6%
     - 60.5% / 48.2%
   * - ``+test=bank_one``, one queue, refills running
     - 94.8% (fails)
     - 100.0%
     - 72.3% / 50.9%
   * - ``+test=bank_forty``, forty queues, refills running
     - 93.4% (fails)
     - 100.0%
     - 55.2% / 47.9%

All twelve runs of the design description and the two new ones pass on the
B1 copy, and no bubble is asked in any of its bursts. At three and four
lanes every frame is placed and ``a_wb_room`` never fires, while headers
reach 19 to 23 cycles, as in A0 at those lane counts. The directed commit
run (``make commit_guard``) asks 236 bubbles and holds at most 16 of 18
entries. With the write-buffer term removed it asks none, fills all 18,
``a_wb_room`` fires 180 times and 148 frames are misplaced
(``make commit_guard_bad``). The directed bench also bounds the bubbles: a
bank asks only while its entries and the two commits on their way exceed
three plus the bubbles on the way, and each free slot drains one entry, so
the run must ask for fewer bubbles than it writes entries (236 for 256; A0's
commit asks 255). This bound was added after this run's sign-off.

3 ECO
=====

``make eco_b1`` read the routed B0 database and B0's own extraction
(``build/rxe/b0/6_final.spef``), and the synthesized netlist of the patched
RTL. Of 29,958 register and clock-gate endpoints, 19 changed: commit's
``bubble_req`` and ``in_flight[5:0]``, and the refill unit's
``bubble_req``, ``in_flight[2:0]`` and ``wait_cycles[7:0]``. Their cones
were copied from the new netlist, 96 B0 nets were reused as cone inputs
(51 of them proved equal first), and the gates left without a load were
removed. The report lists every cell by name; the counts are below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - B1
     - Share of B0's 133,847 instances
   * - Cells added (``eco_b1_`` prefix)
     - 333
     - 0.25%
   * - Cells removed (old cone gates and their buffers)
     - 153
     - 0.11%
   * - Cells resized or moved
     - 0
     - 0
   * - Nets routed again
     - 488
     -
   * - Router DRC markers
     - 0
     -

The added cells are 190 copied cone gates and 143 from the cones' repair
(mostly inverters and BUFx2). None is a hold buffer. The ECO's report on
its own extraction reads as below.

.. code-block:: text

   B1, extracted
     corner   check      worst (ps)     total (ps)
     slow     setup            12.0            0.0
     slow     hold             23.3            0.0
     fast     setup           133.7            0.0
     fast     hold              9.0            0.0

   B1 cones, extracted
     worst setup at the endpoints (slow)            35.3 ps
     worst hold at the endpoints (fast)             53.6 ps
     worst transition in the cone                   73.9 ps over 1032 pins

The frozen check against B0's DEF (``make eco_b1_check``) found the
outline, the 2,189 pins in their order and the clock nets unchanged, and no
cell outside the cones moved, resized or removed. The sign-off's own frozen
check agrees, with the 153 removed cells listed as exceptions in
``signoff/rxe_b1.toml`` (``make check_frozen_except``).

4 Proofs
========

``make equiv_b1`` proved the B1 netlist equal to the patched RTL.
``make equiv_b1_b0`` found B1 and B0 different, as they must be: 18
differing points, each with a witness, all at the bubble-request registers
above, the first at ``u_commit.bubble_req`` in the first frame. The
sign-off's own equivalence compared B1 with the resynthesized netlist of the
patched RTL as ``files.synth``.

5 Sign-off
==========

The whole sign-off of B1 (run ``r12_b1``, ``signoff run signoff/rxe_b1.toml
-j 5 --record`` in the project checkout at commit 7739368, on the B1 that
``make eco_b1`` of commit 45365d6 made from B0 of R12) gave SIGNOFF PASS: 29 checks
passed, lock included, and antenna, rebuilt, levels, faults and record not
applicable. It took 84 minutes with other work on the machine, at most
23 GB. Its figures against B0's sign-off ``r12_b0`` are below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - B0 (``r12_b0``)
     - B1 (``r12_b1``)
   * - Setup, slow corner (ps)
     - +23.6
     - +23.5
   * - Hold, 10 ps uncertainty, both modes (ps)
     - +8.3
     - +8.3
   * - Worst data-net transition (ps, limit 120)
     - 107.4
     - 107.4
   * - IR drop, VDD / VSS
     - 0.88% / 1.16%
     - 0.88% / 1.16%
   * - Power, workload at TT (mW)
     - 160.7
     - 160.7
   * - DRC, LVS
     - 3 of 3, 7 of 7
     - 3 of 3, 7 of 7
   * - Frozen items against the start DEF
     - 6 of 6
     - 6 of 6, 153 listed removals
   * - Equivalence with ``files.synth``
     - proved
     - proved, 28,779 registers, against the patched RTL's netlist
   * - Coverage, lines / branches
     - 100% / 100%
     - 99.8% / 99.7%
   * - Mutants, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 17 of 20
   * - ``bench_start_rate_pct``, ``bench_beat_rate_pct``
     - 100, 100
     - 100, 100
   * - One-bank burst (``bench_bank_start_rate_pct``)
     - 88.8 (not a figure then)
     - 100.6

Coverage misses two lines and two branches of the refill unit's wait at its
limit (``rxe_refill.sv`` lines 245 and 246 of the copy), which at two lanes
only a refill behind a queue command reaches, and no run builds that case.
The mutant survivors are listed below with their reasons.

- ``rxe_commit.sv:919`` of the copy, bit 3 of commit's count of bubbles on
  the way stuck at 0. A low count only makes commit ask more. This record
  first said that the directed commit run gives the same 236 bubbles with
  the mutant as without; that was wrong. With bit 3 held at 0 the run asks
  332 bubbles for 256 entries, and every frame is still placed. The bubble
  bound added to the directed bench after this sign-off catches it
  (``make commit_flight_bad``, planted copy
  ``tests/cases/commit_flight_bit3.patch``). The sign-off's draw, run
  again with coverage alone at commit 4cc76fd, still counts it as a
  survivor, because its mutant runs switch mutants in the flattened tile
  and the directed bench instantiates commit alone.
- ``rxe_commit.sv:939``, the reset value of ``cmd_probe_wait`` inverted. The
  register is set whenever a command enters its probe phase and read only
  there, so its reset value is never seen. The tool did not prove this
  within its limit.
- ``rxe_qsel.sv:277`` and ``rxe_qsel.sv:202``, as in A0 and B0 (README).

6 Not checked or open
=====================

- The sign-off bench holds the twelve runs of the design description, so
  the two new one-bank runs and the directed commit bench stand as extra
  benches, which count for coverage and mutants but not for the bench check
  itself. Continuous integration runs them through ``make bench_b1`` and
  ``make commit_guard``.
- ``+test=bank_one`` and ``+test=bank_forty`` pass at exactly 100.0%, so a
  single lost start fails them. About a quarter of the frames of
  ``+test=bank_one`` are dropped, because one queue cannot be refilled that
  fast, and count as starts.
- At two lanes no tile-level bench run reaches the refill unit's request,
  which B1 makes only behind a queue command, and the write-buffer term of
  commit's need is reached only by the directed commit run. The model
  covers both. After this run a directed bench of the refill unit alone
  was added (``make refill_wait``). With it as an extra bench, the B1
  coverage reads 100% of 2,099 lines and 782 branches (coverage and
  mutants alone at commit 4cc76fd; mutants 29 of 30 and 17 of 20, the same
  four survivors).
- Seeded runs of ``+test=refill`` exceed the header limit by one cycle at 1
  of 80 seeds on A0 and 5 of 80 on B1 (``make seeds_refill``, a listed
  miss). The lost cycle is in the read stream, where a held flush beat
  delays a split packet's first item, and a burst without gaps never makes
  it up (specification, section 4.4). A0's extra bubbles gave it gaps to
  recover in. The fix needs a register of 512 bits and is left to a
  stepping that may add registers.
- The cone finder judges 15,778 endpoints whose structure changed in the
  new synthesis as unchanged by 8,192 random boundary words. The proof of
  ``make equiv_b1`` covers that judgement.
- 55 new cells were placed more than 12 rows from their first site, the
  farthest 25.6 um, because the area of commit and the refill unit is dense.
