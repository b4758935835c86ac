..
   ------------------------------------------------------------------
   b0_eco.rst    B0 hold and transition ECO on run R10
   ------------------------------------------------------------------

==================================
B0 ECO: hold and transition on R10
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
and excepts only the fill and the scan enable leaf buffers from the frozen
placement.

2 The ECO
=========

``make eco`` runs ``eco/eco.tcl`` on A0's routed database
(``ECO_INPUT``, by default the build folder) with the sign-off's
extraction of A0 (``ECO_SPEF_DIR``, one SPEF for each corner) and writes
B0 into ``ECO_INPUT/b0`` under A0's file names, GDS included. The script
reads the SPEF of each corner, takes out the fill, opens an incremental
global route and marks every A0 cell dont_touch. Scan enable leaf buffers
whose net exceeds 108 ps (120 ps less a 10% margin) on the sign-off's
extraction are resized to the smallest of ``BUFx6f``, ``BUFx8``,
``BUFx10`` and ``BUFx12f`` that meets it, because the repair's own
estimate of these 16-load nets saw no miss there. ``repair_design`` then
buffers the remaining data nets, and ``repair_timing -hold`` repairs hold
to 8 ps past the SDC's 10 ps. Cells that the repair moved are put back
at their A0 places. Every unchanged cell is locked while the new and
resized cells are legalized. Nets whose pins, cells or wires changed lose
their wires, and the incremental global route and a detailed route wire
them again. The rows are filled, and the DEF, netlist, database and SPEF
are written as in A0's finish.

The hold margin of 8 ps covers a difference between the flow's session
and the sign-off command. The flow holds both corners in one session
when the SDC's input budgets pick their reference register, while
sign-off times the fast corner alone. On R10 the two picked different
registers for ``rx_tkeep[26]``, whose clock arrivals at the fast corner
are 188.6 ps and 182.4 ps, so an input path read 6 ps better in the flow
than at sign-off.

The whole ECO, GDS included, took 5 to 11 minutes at ``THREADS`` = 4 on a
loaded machine. The detailed route ended with no violation, and the
router never stopped on a pin without an access point, so the DRT-1231
retry in the script went unused.

3 Results
=========

Hold ends under 0 ps at the fast corner are listed below by class, with
10 ps of uncertainty. An input is a path from a data port, a scan path
ends on a scan input or starts at ``scan_in``, and the rest run between
registers or into memories. The A0 sign-off figures are R10's sign-off
slacks (5 ps uncertainty) less 5 ps. The flow's figures are the ECO's own
report, on the sign-off's parasitics before and on a fresh extraction
after.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 15 15

   * - Hold ends under 0 ps, FF
     - Input
     - Scan
     - Register, memory
     - Worst (ps)
     - Under 8 ps
   * - A0, sign-off, func and shift each
     - 113
     - 44
     - 0
     - -7.19
     - not read
   * - A0, flow session
     - 10
     - 37
     - 0
     - -2.5
     - 1,577
   * - B0, flow session
     - 0
     - 0
     - 0
     - +8.3
     - 0
   * - B0, sign-off, func and shift each
     - 0
     - 0
     - 0
     - +1.74
     - not read

Pins over the 120 ps transition limit are listed below by net class, from
the flow's report at the worst corner. A0 passed the 160 ps limit of its
own sign-off with a worst pin of 154.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Pins over 120 ps
     - Scan enable leaves
     - Other data nets
     - Worst (ps)
   * - A0, flow session, sign-off parasitics
     - 121
     - 20
     - 153.8
   * - B0, flow session, extracted
     - 0
     - 0
     - under 108
   * - B0, sign-off, slow corner
     - 0
     - 0
     - 107.8

The cells touched by the ECO and the bounds of the stepping are given
below, from ``make eco_check`` (``scripts/check_eco.py``) on the two
DEFs. A0 has 131,969 instances, fill and taps left out.

.. list-table::
   :header-rows: 1
   :widths: 44 26 30

   * - Figure
     - B0
     - Bound
   * - Cells added
     - 4,334 (3.28%): 4,314 hold buffers, 20 transition buffers
     - fewer than 4%
   * - Cells moved or resized
     - 20 (0.02%): scan enable leaves, 18 as ``BUFx6f``, 2 as ``BUFx8``
     - fewer than 3%
   * - Cells removed
     - 0
     - none
   * - Flops
     - 28,646, none added
     - none added
   * - Hold buffers of A0 and B0
     - 10,192, 3.51% of standard-cell area
     - under 7%
   * - SLVT share
     - 12.59%
     - at most 28%
   * - Nets routed again
     - 8,602
     - 
   * - Router DRC markers
     - 0
     - none
   * - Setup, slow corner, flow session
     - +2.7 ps (A0 +2.6 ps)
     - 0 ps or more

``make equiv_b0`` proved the B0 netlist equal to A0's, register by
register from the first frame with scan shift included, in 12 s, and
``make equiv_b0_bad`` found its copy with ``cpl_data[63]`` driven high
not equivalent. ``make eco_bad`` fails the planted B0 of
``tests/cases/eco_b0_bad.def`` on its added flop, its cells added and
resized and its hold-buffer area.

4 Sign-off
==========

The sign-off command's slack and electrical checks were run on B0 with
``signoff/rxe_b0.toml``, whose files were the B0 DEF and GDS of this run
(``--only slack,electrical``, out folder ``eco_x``). Both pass, and the
figures are given below. The script's last change routed again 97 nets
that the repair had left without wire, with the same cells, places and
netlist. A second run on the outputs of the script as committed
(``eco_x2``, with frozen and sdc added) read the same slacks as ``eco_x``
in five of its six timing sessions, and was then ended by the machine's
out-of-memory killer before any check gave its verdict, with shift mode
at the fast corner and the frozen check's netlist of A0 unfinished.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1706 s
   PASS  slack        36 of 36 items passed, 1712 s
   figures: period_ns=0.7407 setup_slack_ns=0.007423 hold_slack_ns=0.001741

The sign-off figures of B0 are listed below, the same in both modes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - B0, sign-off
   * - Setup, slow corner
     - +7.42 ps
   * - Hold, fast corner
     - +1.74 ps, ``rx_tdata[248]`` to ``u_ingress.entry[334]`` D
   * - Hold, typical and slow corners
     - +9.22 ps and +16.63 ps
   * - Transition, slow corner
     - 107.8 ps at ``u_ingress.window_low[373]`` D, no pin over 120 ps
   * - Transition, fast corner
     - 80.3 ps, no pin over 120 ps
   * - Capacitance, port buffers
     - no pin over its limit, every port buffered

The worst hold end at sign-off is an input path with 1.74 ps left, where
the flow read +8.3 ps. The 8 ps margin is therefore all but spent on the
input budgets' reference register, and a smaller margin would leave
input paths failing at sign-off.

5 Not checked
=============

The whole sign-off command was not run on B0. Its frozen check did not
finish (run ``eco_x2`` above), and a run of the sdc check alone
(``eco_sdc``) had not ended when this record was written, so the B0 SDC
and the named clock entries of ``signoff/rxe_b0.toml`` are checked only
by ``signoff validate`` and by the uncertainties that the timing sessions
read back (10 ps hold on both clocks, 25 ps between them). The open items
of ``signoff/pending`` stand under the key ``rxe``, which does not cover
``rxe_b0``, so a whole B0 run would show A0's open ir and drc items as
new failures. No bench, gate-level simulation or scan shift was run on
the B0 netlist, which rests on its equivalence with A0's.
