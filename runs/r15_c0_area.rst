..
   ------------------------------------------------------------------
   r15_c0_area.rst    C0 cell area, repair and closing ECO
   ------------------------------------------------------------------

====================================
R15 C0: cell area of the repairs
====================================

1 Cause
=======

R14 routed at 64.38% utilization against 63.94% for R13. The port mends
add no area of their own, but the new netlist came out 223 um2 larger in
units that the mends do not touch. Synthesis draws its cells anew on any
change of the RTL text, by some 2% either way, so that part is not a
fault of the flow. Three parts of the flow's own area were found by
reading the repair tables of R14 and the paths behind them.

- The closing ECO padded every hold end that it touched. For 27 ends
  under its margin of 0.5 ps it added 2,947 buffers (217 um2), and the
  hold buffers on input paths took setup from +12.6 ps to +0.9 ps.
- Hold buffers that the repairs after the tree and on the global routes
  placed on estimated wires were still there where the extraction showed
  that they were not needed. Of the 5,749 hold buffers of R15b (R15's flow
  before its closing ECO), 2,921 lay on paths with over 20 ps of hold
  slack.
- The setup repair after the tree keeps 1 to 1.5% of the period in hand
  for wires to come. R14 ended that stage at +11.5 ps and routed at
  +12.6 ps, so the allowance was not needed. On the global routes the
  estimate read setup at -91 ps, where the first extraction of the
  detailed routes read -18 ps, so a setup repair there works largely on
  misses that the extraction does not show. In R14 that repair was taken
  back by the router, but in other runs it stood and cost 0.4% of area.

2 Fix
=====

C0's closing ECO now pads only the ends under its margin of 1 ps, with
the router's hold repair option for that (``tools/eco_hooks.tcl``). Before
that it takes out hold buffers one at a time, largest slack first, while
the hold slack through each stays 4 ps above the buffer's own delay at the
fast corner, and the hold repair pads whatever that leaves short. The
setup repair after the tree aims 7 ps lower (``CTS_SETUP_MARGIN``), and the
global routes get no setup repair (``GLOBAL_ROUTE_SETUP_REPAIR``), both in
``c0/config.mk``. A0's flow and B0's ECO keep their settings.

3 Attempts
==========

Each attempt below started from R14's placement or routed design, with
the closing ECO as stated, and was judged on the routed utilization from
the DEF and the ECO's own extraction.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - Attempt
     - Utilization
     - Setup, hold (ps)
     - Result
   * - R14, closing ECO as before
     - 64.38%
     - +0.9, +2.3
     - the starting point
   * - ECO pads only ends under 1 ps (on R14)
     - 64.10%
     - +1.0, +1.4
     - 54 buffers for 53 ends, kept
   * - ECO also takes out hold buffers (on R14)
     - 63.89%
     - +0.8, +1.4
     - 2,187 taken out, kept
   * - Area recovery in the ECO down to 6 ps of setup
     - 63.72%
     - -18.9, +0.7
     - 24,428 cells resized and 51,564 nets routed again; 14 data pins
       over 120 ps; dropped
   * - Recovery round of the repair after detailed routing
     - 
     - 
     - nothing recovered, because the routed design starts at -18 ps
   * - Recovery after the tree's setup repair
     - 
     - 
     - nothing recovered: the repair's allowance for wires to come holds
       all the slack there
   * - R15a: tree's setup repair 7 ps lower
     - 64.20%
     - +10.2, +1.5
     - the setup repair on the global routes then spent 0.4% of area
   * - R15b: R15a without setup repair on the global routes
     - 63.99%
     - +4.6, +2.2
     - kept, the ECO added nothing
   * - R15: R15b with the ECO as above
     - 63.79%
     - +4.6, +2.2
     - 2,064 taken out, none added; C0's flow

Other changes gave nothing. A higher price of area in the repairs left the
tree's setup repair as it was (+1.4% of area in its first sizing step). A
pass of buffer moves alone ahead of that repair changed nothing or spent
0.67% of area. A margin on clock-gating checks during placement did not
change the placement. Synthesis with the best of eight draws (rated on
period and area) came out 39 um2 larger. The tree's setup repair resizes
some 32,000 cells in its first step, most of them on paths that met,
because the clock-gate enable from ``rfl_valid`` into the refill unit
misses by 137 ps after the tree. On a trial placement whose setup repair
aimed 7 ps lower, the repair's option to change only the cells of failing
paths repaired nothing and left that enable missed by 129 ps, so it was
not kept.

4 Result
========

R15 is ``make c0_route`` at ``THREADS`` = 8 with the settings above, on
R14's RTL, synthesized netlist and placement. The tree's setup repair
ended at +9.7 ps with 11,941 buffers (R14 +11.5 ps, 11,726), and the
global routes took only hold and transition repair, with an overflow of
366 tracks (R14 439) that detailed routing cleared. The first extraction
of the detailed routes read setup at -94.6 ps, and the repair on
extracted wires closed it in two rounds (+4.6 ps on its own extraction),
so the flow ended at setup +11.0 ps and hold +1.3 ps. The closing ECO
found no end under its margin, took out 2,064 hold buffers and routed
2,024 nets again, with no router DRC marker.

.. code-block:: text

   hold buffers taken out           2064
   cells added                         0
   C0, extracted
     corner   check      worst (ps)     total (ps)
     slow     setup             4.6            0.0
     fast     hold              2.2            0.0
     pins over the transition limit     scan_enable 0 data 0
   Utilization                63.79% (cells 23298 um2, macros 25875 um2)
   SLVT                       10.95% of 137096 cells
   Hold buffers               3685, 296 um2, 1.27% of cell area
   clk      slow    29130      47    327.4    304.8    359.4     54.6

The table below gives the area by kind (``scripts/area_kinds.py``).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Kind (um2)
     - A0, R12
     - R14 with closing ECO
     - R15 with closing ECO
   * - Flops
     - 10,606.5
     - 10,890.6
     - 10,875.8
   * - Logic
     - 8,421.8
     - 8,471.0
     - 8,439.3
   * - Clock tree
     - 964.1
     - 1,007.3
     - 1,025.8
   * - Hold buffers
     - 361.4
     - 679.0
     - 296.2
   * - Repair buffers
     - 1,456.6
     - 1,969.2
     - 1,924.8
   * - Cells
     - 22,534.8
     - 23,752.7
     - 23,297.7
   * - Utilization
     - 62.80%
     - 64.38%
     - 63.79%

The utilization target of 62% within one point is still missed, by 0.79
points, and ``c0_routed_utilization`` now lists 63.79%, which the
floorplan and targets checks hold it to. Over A0 the largest part is the
setup repair after the tree: its first step sizes some 32,000 cells, most
on paths that met, for the clock-gate enable from ``rfl_valid`` into the
refill unit, which misses by 137 ps there and is closed later by other
moves. Clock skew at the slow corner is 54.6 ps, insertion 327.4 ps,
``ctl_clk`` 450.0 ps, SLVT 10.95% and hold buffers 1.27% of the cell area.
``make check_routed_c0`` and ``make check_placed_c0`` pass; the
floorplan, 47 memories, 98 pads and every pin equal A0's.

5 Sign-off
==========

The whole sign-off of C0 ran on R15 at commit 50119b7, with the locked
limits, ``-j 4``, in 6,623 s. Its lines are below.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1634 s
   PASS  electrical   13 of 13 items passed, 1624 s
   PASS  ir           2 of 2 items passed, 3316 s
   PASS  mutants      2 of 2 items passed, 6301 s
   SIGNOFF PASS rxe_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The table below sets its figures against R14's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R14
     - R15
   * - Setup, worst of both modes (ps)
     - +4.7
     - +14.0, ``rx_tuser[18]`` to ``u_ingress.rx_tready``
   * - Hold at 10 ps uncertainty (ps)
     - +2.6
     - +1.4, scan path into ``u_refill.entry[402]``
   * - Worst data-pin transition (ps)
     - 111.6
     - 108.3
   * - Static drop, VDD and VSS
     - 1.12%, 1.19%
     - 1.07%, 1.29%
   * - Power, workload run (mW)
     - 163.2
     - 162.6
   * - Mutants, all and control
     - 29 of 30, 19 of 20 (one proved equivalent)
     - the same
   * - Lines and branches covered
     - 100% of 2,107, 100% of 783
     - the same

The sign-off's hold slack is 0.8 ps below the ECO's own figure, and its
setup 9.4 ps above it. The survivors are B1's, ``rxe_commit.sv`` 919
(all) and ``rxe_qsel.sv`` 277 (control). The ``--record`` option wrote
C0's new row to ``runs/signoff.csv``.

Not run for R15: the release check (``make signoff`` from a fresh clone)
and the whole sign-offs of B0 and B1, whose designs R15 does not change.
A0's flow takes the new settings at their old values, which give the
same commands; a dry run of CI in a fresh clone of commit 2245932 rebuilt
it to a routed DEF equal to R12's, and C0's flow and closing ECO to DEFs
equal to R15's.
