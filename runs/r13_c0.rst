..
   ------------------------------------------------------------------
   r13_c0.rst    C0 stepping, header fix and its trial layouts
   ------------------------------------------------------------------

=========================================
R13 C0: held flush beat and a new layout
=========================================

1 Cause and fix
===============

A flush beat that finds no free write slot is held in the data packer. In
A0, B0 and B1 its bytes stay in the register that merges the next beat, so
a split packet's first item that carries two header beats and only primes
the merge waits one cycle behind it, and in a burst without a gap the read
stream never makes the cycle up. C0 gives the held beat a register of its
own (512 flops and a third term in the first beat's byte select), and an
item that brings no data beat of its own pops past it
(``c0/c0_rtl.patch``, over B1's patches). The derivation of the two-lane
bound is in the Zavijava-RXE Specification, section 4.5.

2 Bench
=======

The figures below are of C0's copy at commit 6fef2f4 and later.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - A0
     - B1
     - C0
   * - ``+test=held_flush``, worst header (cycles)
     - 19, fails
     - 19, fails
     - 18, passes
   * - ``+test=held_flush_one``, worst header (cycles)
     - 18
     - 18
     - 18
   * - ``+test=refill``, seeds with a late header
     - 1 of 80
     - 5 of 80
     - 0 of 400
   * - ``+test=drop_stall``, first beat after the ports return (cycles)
     - 2
     - 2
     - 2 (26 on the planted copy)

The 400 seeds on C0 took 4 min 4 s at four jobs (``make
seeds_refill_c0``). Every run of B1's bench list with the one-bank runs,
the directed commit and refill runs and the three directed runs above pass
on C0 (``make bench_c0``, 17 runs). In ``held_flush_one`` the four-beat
item waits one cycle on all three steppings, as section 4.5 gives, and the
cycle is made up before the next header.

The mutant runs of the sign-off left one new survivor on C0's copy:
``current_to_dat`` stuck at 1 in the new slot count of ``rxe_staging.sv``,
which makes a dropped packet wait for a write slot. The directed run
``+test=drop_stall`` stalls both ports while a dropped 1,500-byte frame
passes the stream and kills it; the survivors are then A0's and B1's
(``rxe_commit.sv`` 919 and 939, ``rxe_qsel.sv`` 277 and 202). Coverage
passes at 99.6% of lines and 99.5% of branches by the tile's bench alone.

At three and four lanes C0 misses the header limit as B1 does (``make
lanes_c0``): late headers in 5 of 12 runs, worst 20 and 23 cycles,
``start_rate_pct`` 69.0 and 54.2.

3 Trial layouts
===============

C0 is laid out again from synthesis on A0's floorplan, with B0's hold
uncertainty of 10 ps and data-net limit of 120 ps. The runs below each
changed one thing found in the run before. Area is that of the standard
cells by kind (``scripts/area_kinds.py``), and utilization counts them with
the memories over the fixed core of 77,083.5 um2, where 63% leaves
22,687 um2 to the cells.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Figure
     - A0, R12
     - B0
     - R13a
     - R13b
     - R13c
     - R13d
   * - Flops (um2)
     - 10,606.5
     - 10,606.5
     - 10,887.4
     - 10,953.0
     - 10,873.5
     - 10,902.3
   * - Logic (um2)
     - 8,421.8
     - 8,421.8
     - 8,269.6
     - 8,323.7
     - 8,412.8
     - 8,438.3
   * - Clock tree (um2)
     - 964.1
     - 964.1
     - 1,028.7
     - 1,003.2
     - 998.1
     - 998.1
   * - Hold buffers
     - 4,541, 361.4
     - 8,786, 675.6
     - 9,511, 752.3
     - 7,653, 607.4
     - 7,197, 576.2
     - 5,727, 457.8
   * - Repair buffers
     - 17,678, 1,456.6
     - 17,696, 1,458.0
     - 24,090, 1,862.8
     - 24,212, 1,952.2
     - 17,471, 1,779.9
     - 17,444, 1,793.9
   * - Scan enable, taps (um2)
     - 724.3
     - 724.6
     - 741.8
     - 741.3
     - 734.2
     - 734.2
   * - Cells (um2)
     - 22,534.8
     - 22,850.6
     - 23,542.6
     - 23,580.9
     - 23,374.7
     - 23,324.6
   * - Utilization
     - 62.80%
     - 63.21%
     - 64.11%
     - 64.16%
     - 63.89%
     - 63.83%
   * - Setup, hold (flow, ps)
     - +22.0, +4.4
     - 
     - -4.3, +2.2
     - +12.8, -1.6
     - +2.9, +4.1
     - +3.2, +3.8
   * - clk skew, slow (ps)
     - 49.1
     - 
     - 70.2
     - 82.8
     - 58.9
     - 59.3

- R13a: B0's constraints in every stage, hold repaired 2 ps and data nets
  10% beyond the limits. Hold buffers doubled, 6,412 more repair buffers
  came in, and two clock buffers stood off their nets (101.8 ps on a clock
  pin) with the skew at 70.2 ps.
- R13b: the same at margins of 0. The repair buffers did not drop: the
  placement's first repair, run before any cell has its place, buffered
  every data net to B0's 120 ps (13,602 buffers against A0's 9,062), and
  the setup repair that follows added 6,600 more. Skew 82.8 ps.
- R13c: synthesis and placement on A0's constraints, which repair to
  120 ps only at detailed placement as A0 does, and B0's from the clock
  tree on. The repair buffers fell to A0's count. The hold repair kept
  about 4.5 ps in hand at every end it padded (worst slack +4.5 ps after
  the tree at a margin of 0, 1,406 ends).
- R13d: hold repaired to 0.5 ps under the limit, which takes the padding
  away; 1,470 hold buffers fewer, and the flow's hold at +3.8 ps still.
- R13e: every pin from the released pin table at A0's places and sizes
  (section 4). Utilization 63.66%, hold buffers 4,548 (358.5 um2, A0's
  count), repair buffers 23,729 (1,949.4 um2), setup +14.3 ps, but hold
  -0.7 ps at the fast corner and -0.2 ps at the slow one.
- R13, C0's flow (``c0/config.mk``): R13e with the repair after detailed
  routing aimed at the limit (fast corner +0.7 ps, slow still -0.2 ps),
  and the closing ECO, B0's ECO run on the flow's own extraction with a
  hold margin of 0.5 ps. It added 2,855 hold buffers (209 um2), moved
  nothing and left no router DRC marker, and ends at setup +5.2 ps and hold
  +2.3 ps (fast) and +17.3 ps (slow), with no pin over 120 ps. Cells
  23,409.5 um2, utilization 63.94%, clk skew 49.0 ps slow and 37.2 ps fast,
  insertion 319.0 ps, ctl_clk 447.3 ps, SLVT 15.61%, hold buffers 2.43% of
  the cell area.

Other sources were measured and gave nothing: synthesis at higher effort
and with area as its goal built the same netlist (17,100.8 um2 both), and
area recovery on the global routes with 8 ps of setup kept was taken back
by the router, having saved no area. Spending setup slack for area in
placement and repair (R13b with it) ended 60 um2 larger.

Against A0, R13 has 259 um2 more flops (the 512 of the fix), 493 um2 more
repair buffers, 206 um2 more hold buffers, almost all from the closing
ECO, whose hold repair pads every end it touches by some 4.5 ps, and
135 um2 less logic. The B1 bubble paths into the ingress and refill and
the write ports' select are closer to the clock in a fresh layout (in
R13d 211, 132 and 131 ends within 60 ps of setup, against A0's 13, 8 and
11), so setup repair buffers and sizes them up more. The utilization
target of 62% within one point is missed at 63.94%, and stands open as
``c0_routed_utilization``. B0 itself stands at 63.21%, which earlier
records did not measure. A closing ECO that pads only the few short ends
would have left R13 at 63.66%; that is not tried here.

4 Floorplan
===========

The outline, memories and bump pads are A0's by construction, and the
floorplan check against A0's routed DEF finds all 47 memories at A0's
places and orientations and all 98 pads in place. The pins were first
placed by interface as in A0 and 20 completion pins came out up to 5.9 um
off; C0 now places every pin from the released pin table at A0's size,
and every pin shape equals A0's.
