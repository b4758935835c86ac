..
   ------------------------------------------------------------------
   r9_r10_signoff.rst    whole sign-off of R9 and the fixes of R10
   ------------------------------------------------------------------

==============================================
R9 and R10: whole sign-off and placement fixes
==============================================

1 Run R9
========

Run R9 is the RTL of commit 09e9538 (staging address carry) through the
flow of commit cc33953, at ``THREADS`` = 8. The whole sign-off command ran on
it in both modes at every corner, with ``-j 4``, in about 2.5 hours. Its
result is shown below, in the command's order of completion.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Check
     - Result
     - Lines of the report
   * - lock, size, placement, design, structure, grid
     - pass
     - 2, 2, 4, 14, 7 and 7 items
   * - equiv
     - pass
     - 6 of 6, compared only with scan_en = 0, scan_out not compared
   * - lvs
     - pass
     - 7 of 7, metal and vias traced to the cells' pins (the kit has no LVS
       deck), fakeram7_256x32 a black box
   * - coverage, bench, crossings
     - pass
     - 7, 16 and 3 items
   * - parasitics, slack, corners, power, rtl, macros, routing, gatesim
     - pass
     - slack 36 of 36 items, gatesim 24 of 24
   * - electrical
     - fail
     - 6 of 13. slew/func/SS: 1002 pins over, worst
       u_refill.clockgate$_80/SE 0.4206 ns (at most 0.16), the same pins in
       shift mode; port_buffers: rfl_valid meets logic with no buffer
   * - ir
     - fail
     - 0 of 2. drop/VDD 4.1519 % (at most 3), 29.1 mV at the north edge
       (186.786, 306.45); drop/VSS 4.332 %, 30.3 mV at the south edge
       (81.54, 9.18), with one feed point at the centre of each bump pad
   * - clocks, sdc, constrained, exceptions, mutants
     - pass
     - clocks 16 of 16, sdc 23 of 23; mutant survivors rxe_commit.sv:916,
       rxe_parse_lane.sv:127, rxe_csr.sv:306 and rxe_qsel.sv:277 (control)
   * - drc
     - fail
     - 3 of 4. rule/M9.W.5: 35 of 'Max. width of M9 : 2000nm' at
       (114.66, 114.66), (114.66, 64.66), (214.66, 64.66) and 32 more, on
       162 of the die's 806 windows; 106,864 markers in 14 rules that stock
       blocks break too are not judged
   * - goals
     - fail
     - 1 of 2. bench_start_rate_pct: 99.8 (at least 100)
   * - record
     - error
     - runs/signoff.csv has no row for rxe: run once with --record
   * - frozen, antenna, rebuilt, levels, faults
     - N/A
     - nothing to judge (no frozen list, no antenna rules in the kit's LEF,
       no hardened block, no listed fault)

The verdict was SIGNOFF FAIL: 24 checks passed, and ir, drc, electrical,
goals and record failed. Placed setup slack was -219.8 ps (TNS -11,722 ps,
223 ends), routed setup +6.3 ps at the slow corner and hold +6.6 ps at the
fast one, with no router DRC marker.

The M9 bump pads break the deck's maximum M9 width of 2 um: a 16 um pad has
to be drawn as slotted straps, which R10 does not do yet. That miss, the IR
drop and the missing record stand in signoff/pending.

2 Diagnosis and fixes
=====================

The worst placed paths ran from ``rfl_data`` pins to ``u_refill.in_transfer``
through 15 buffers and 530 um of wire, although the pin and the register
were about 10 um apart in some runs. Every repair buffer of a net inside the
commit region stood at the region's edge (y = 161.46 um or x = 212.9 um):
the legalizer keeps cells that belong to no group out of every region, and
repair buffers join none. Chains of such buffers ran up to 800 um, and the
placed slack swung by up to 300 ps between runs of similar inputs, which
was read before as noise of the repair. The regions now guide global
placement only and are removed before legalization.

The refill and completion pins stood over the top memory row, where buffers
can only stand in 6 um channels that the commit logic fills. They now stand
on the north edge east of the memory rows, with the registers that take the
inputs placed under them, so the 400 ps port budget covers only the wire to
the edge.

The scan-enable slews came from leaf groups whose 16 loads lay in channels
up to 90 um apart. A leaf is now split while its loads spread over 40 um
(width plus height), and only leaves and their first branches are kept from
repair, since a kept root net across the core reached 358 ps. The placement
repair was also cut short by one far miss at its start; it now goes on
closing the ends within reach. The rfl_valid port buffer is kept.

The IR drop was read with one feed point in the middle of each 16 um bump
pad. A bump covers its whole pad, so the feed points are now nine on each
pad, 2 um inside its edges.

.. list-table::
   :header-rows: 1

   * - Figure
     - R9
     - R10
   * - Placed WNS, slow (ps)
     - -219.8 (223 ends)
     - +23.0 (no failing end)
   * - Routed setup, slow (ps)
     - +6.3
     - +2.6
   * - Routed hold, fast (ps)
     - +6.6
     - +5.0
   * - Slew violations, flow's report
     - 1,002 pins (SE)
     - none
   * - clk skew, slow (ps)
     - 64.5
     - 69.4

3 Run R10
=========

Run R10 is the frozen RTL through the flow of commit a47a3d4 (the same
stages as ac90c7c). The sign-off command was run on it for slack,
electrical, clocks, drc, antenna and ir only, with ``-j 4``, because a whole
run takes about three hours. The project's own checks all pass on it:
floorplan and routed targets, integrity (no unconstrained end, unmatched
constraint, illegal macro, unconnected supply pin or unrouted net), feed
points, chains (16 of 1,790 to 1,791 flops, one lockup latch), scan shift,
four-state reset, and the equivalence of the routed netlist with the RTL.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Check
     - Result
     - Lines of the report
   * - electrical
     - pass
     - 13 of 13
   * - slack
     - fail
     - 34 of 36. hold/func/FF: -0.00219 ns, rx_tkeep[26] to
       u_ingress.entry[299] D, 18 of 61,295 ends miss by 0.02577 ns in all;
       hold/shift/FF the same. The flow's own fast-corner hold reads
       +5.0 ps on the same database.
   * - antenna
     - N/A
     - the kit has no antenna rules
   * - ir
     - fail
     - 0 of 2. drop/VDD 4.4513 % (at most 3), 31.2 mV at (186.975, 306.45);
       drop/VSS 4.0343 %, 28.2 mV at a staging memory (113.142, 15.978).
       Nine feed points a pad did not lower the drop: the worst points lie
       at the north and south edges, 42 um and 37.5 um beyond the last rows
       of VDD and VSS bumps, so the bumps must come nearer the edges or
       closer together
   * - clocks, drc
     - not finished
     - started with the others and still running when this record was
       written
   * - early, on the placed DEF
     - pass
     - lock, placement (taps of 124,599 cells), exceptions, constrained, sdc
