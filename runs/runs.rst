..
   ------------------------------------------------------------------
   runs.rst    table of the rxe layout runs
   ------------------------------------------------------------------

====
Runs
====

Each run below was made with the flow of this repository at the state named
in its row, at the slow corner (SS) for setup and the fast corner (FF) for
hold. Placed slack is the estimate at detailed placement with ideal clocks and
before any repair up to R6, and after the placement stage's setup repair
from R8 on; routed slack is on extracted wires with propagated clocks.
Overflow is that of global routing, which detailed routing then cleared.
A record of each run that decided something follows the table. The file
``signoff.csv`` beside it is written by the sign-off command's ``--record``
option and holds the latest whole sign-off of each stepping: R12 (A0), its
B0 and B1 steppings, and R15 (C0).

.. list-table::
   :header-rows: 1

   * - Run
     - State
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow (tracks)
     - DRC
     - Cells (synth / placed)
     - Record
   * - R1
     - LANES 4, commit and refill stood in by placeholders
     - placement
     - -582.2
     - -434,292
     - +15.9
     - not routed
     - not routed
     - 151,762 / 186,665
     - r1_first_placement.rst
   * - R2
     - LANES 2, same RTL as R1
     - synthesis
     - not placed
     - not placed
     - not placed
     - not routed
     - not routed
     - 126,686 / none
     - r1_first_placement.rst
   * - R3
     - LANES 2, front end rework in progress, four-step Toeplitz
     - routed, GDS
     - +17.5 (routed)
     - 0
     - +7.8
     - 38
     - 0
     - 108,255 / 133,303
     - r5_routed_two_lanes.rst
   * - R4
     - LANES 4, commit 19b67a7
     - placement
     - -594.2
     - -400,508
     - +19.1
     - not routed
     - not routed
     - 164,216 / not counted
     - r5_routed_two_lanes.rst
   * - R5
     - LANES 2, two-step Toeplitz, commit 7ee9f2e
     - routed, GDS
     - -46.9 (routed), -381.4 (placed)
     - -3,171 (routed)
     - -2.8
     - 47
     - 0
     - 107,763 / 135,082
     - r5_routed_two_lanes.rst
   * - R6
     - LANES 2, header slot fix, commit 2eeb59a
     - routed, GDS
     - +12.5 (routed), -567.7 (placed)
     - 0 (routed)
     - +5.8
     - 44
     - 0
     - 108,217 / 134,432
     - r5_routed_two_lanes.rst
   * - R8
     - LANES 2, scan chains, commit cc33953
     - routed, GDS
     - +2.6 (routed), -86.4 (placed)
     - 0 (routed)
     - +5.9
     - not recorded
     - 0
     - 107,397 / 129,619
     - this file
   * - R9
     - RTL of commit 09e9538, flow of cc33953, whole sign-off
     - routed, GDS, sign-off
     - +6.3 (routed), -219.8 (placed)
     - 0 (routed)
     - +6.6
     - not recorded
     - 0
     - 109,160 / 134,716
     - r9_r10_signoff.rst
   * - R10
     - frozen RTL, regions end at global placement, commit ac90c7c
     - routed, GDS
     - +2.6 (routed), +23.0 (placed)
     - 0
     - +5.0
     - 95
     - 0
     - 101,772 / 124,599
     - r9_r10_signoff.rst
   * - R11a
     - trial: R10 RTL, Pad-layer bumps and dense M8/M9 mesh, from the floorplan at ``THREADS`` = 4
     - routed, GDS
     - +18.9 (routed)
     - 0
     - +8.3
     - not recorded
     - 0
     - 101,772 / not counted
     - r11_power_grid.rst
   * - R11b
     - trial: R10 placement, memory clock buffers, hold view on sign-off's extraction, from the clock tree at ``THREADS`` = 4
     - routed, GDS
     - +6.2 (routed), +27.2 (sign-off)
     - 0
     - +4.5, +4.46 (sign-off)
     - not recorded
     - 0
     - 101,772 / 124,599
     - r11_hold_clock.rst
   * - R11c
     - trial: R10, placement repair not kept, density 0.60
     - routed
     - +16.6 (routed), +24.3 (placed)
     - 0
     - +6.6
     - 191
     - 0
     - 101,772 / 120,800
     - r11_cell_growth.rst
   * - R11
     - RTL with the data-walk fix (commit e19c8cb), R11a's grid, R11b's tree and hold view, stretched scan-enable leaves split, flow of commit 386f9db
     - routed, GDS, whole sign-off
     - +11.0 (routed), +32.2 (placed)
     - 0
     - +3.1
     - 45
     - 0
     - 103,265 / 125,571
     - r11_signoff.rst
   * - R11d
     - trial: R11 with the placement repair not kept and density 0.60
     - routed, GDS
     - +22.0 (routed)
     - 0
     - +4.4
     - 354
     - 0
     - 103,265 / not counted (129,536 routed)
     - r11_signoff.rst
   * - R10 B0
     - B0 ECO of R10 (``make eco``), 10 ps hold uncertainty, 120 ps data transition
     - routed, GDS
     - +2.7 (routed)
     - 0
     - +8.3 (10 ps uncertainty)
     - not routed in full
     - 0
     - 101,772 / 136,256 (routed)
     - b0_eco.rst
   * - R12
     - R11 with the placement repair not kept and density 0.60 (trial R11d), flow of commit 42c508f, built by ``make signoff`` in a fresh clone
     - routed, GDS, whole sign-off (SIGNOFF PASS, r12_a0)
     - +22.0 (routed), +23.7 (sign-off), -12.4 (placed)
     - 0
     - +4.4
     - 354
     - 0
     - 103,265 / 122,015
     - r12_signoff.rst
   * - R12 B0
     - B0 ECO of R12 (``make eco``, commit 17b2d46), with a transition round on the extracted wires
     - routed, GDS, whole sign-off (SIGNOFF PASS, r12_b0)
     - +12.2 (ECO report)
     - 0
     - +9.0 (10 ps uncertainty, ECO report)
     - not routed in full
     - 0
     - 103,265 / 133,847 instances (routed)
     - r12_signoff.rst
   * - R12 B1
     - B1 functional ECO of R12's B0 (``make eco_b1``, commit 45365d6): the bubble rules of commit and the refill unit
     - routed, GDS, whole sign-off (SIGNOFF PASS, r12_b1)
     - +12.0 (ECO report), +23.5 (sign-off)
     - 0
     - +9.0 (10 ps uncertainty, ECO report), +8.3 (sign-off)
     - not routed in full
     - 0
     - 103,490 / 134,027 instances (routed)
     - r12_b1_eco.rst
   * - R12 release 1.1
     - ``make signoff`` in a fresh clone of e9465e7: R12, B0 and B1 rebuilt, three whole sign-offs, 4 h 56 min
     - routed, GDS, SIGNOFF PASS for r12_a0, r12_b0, r12_b1
     - +23.7, +23.6, +23.5 (sign-off)
     - 0
     - +4.4, +8.3, +8.3 (sign-off)
     - not routed in full
     - 0
     - as R12, R12 B0 and R12 B1
     - r12_release_1_1.rst
   * - R13a to R13e
     - C0 trial flows: A0's RTL with B1's bubble rules and the held-beat register, on A0's outline, memories and pads; constraints, margins and pin placement varied (see the record)
     - routed, GDS
     - -4.3 to +14.3 (flow)
     - not recorded
     - -1.6 to +4.1 (flow, 10 ps uncertainty)
     - not recorded
     - not recorded
     - not recorded (utilization 63.66% to 64.16%)
     - r13_c0.rst
   * - R13
     - C0's flow (``c0/config.mk``, commit 787cf9d): R13e with hold repaired to the limit after detailed routing and B0's ECO as a closing stage
     - routed, GDS, whole sign-off (SIGNOFF PASS, rxe_c0)
     - +5.2 (ECO report), +14.0 (sign-off)
     - 0
     - +2.3 (10 ps uncertainty, ECO report), +1.8 (sign-off)
     - 85
     - 0
     - 102,343 / 122,359, 138,057 routed
     - r13_c0.rst
   * - R13 release 2.0
     - ``make signoff`` in a fresh clone of fe06046: R12, B0, B1 and R13 (C0) rebuilt, whole sign-offs of A0, C0 and B0, 5 h 21 min
     - routed, GDS, SIGNOFF PASS for rxe, rxe_c0, rxe_b0
     - +23.7, +14.0, +23.6 (sign-off)
     - 0
     - +4.4, +1.8, +8.3 (sign-off)
     - 354 (A0), 85 (C0); B0 not routed in full
     - 0
     - as R12, R13 and R12 B0
     - r13_release_2_0.rst
   * - R14
     - C0's flow as R13 on the RTL with the port mends of the slave and the ingress (commit 50667af)
     - routed, GDS, whole sign-off (SIGNOFF PASS, rxe_c0)
     - +12.6 (flow), +0.9 (ECO report), +4.7 (sign-off)
     - 0
     - +2.3 (10 ps uncertainty, ECO report), +2.6 (sign-off)
     - 439
     - 0
     - 104,923 / 123,845, 142,666 routed
     - r14_c0_ports.rst
   * - R15a
     - trial: R14's placement, the tree's setup repair 7 ps lower, closing ECO padding only ends under 1 ps
     - routed, closing ECO
     - +10.2 (ECO report)
     - 0
     - +1.5 (ECO report)
     - 232
     - 0
     - 104,923 / 123,845 (utilization 64.20%)
     - r15_c0_area.rst
   * - R15b
     - trial: R15a without setup repair on the global routes
     - routed, closing ECO
     - +4.6 (ECO report)
     - 0
     - +2.2 (ECO report)
     - 366
     - 0
     - 104,923 / 123,845 (utilization 63.99%)
     - r15_c0_area.rst
   * - R15
     - C0's flow: R15b with the closing ECO also taking out hold buffers that the extraction shows are not needed
     - routed, GDS, whole sign-off (SIGNOFF PASS, rxe_c0)
     - +11.0 (flow), +4.6 (ECO report), +14.0 (sign-off)
     - 0
     - +2.2 (10 ps uncertainty, ECO report), +1.4 (sign-off)
     - 366
     - 0
     - 104,923 / 123,845, 137,096 routed
     - r15_c0_area.rst

R8: scan chains and the scan-enable tree
========================================

Run R8 is the flow at commit cc33953, at ``THREADS`` = 8. The chains are
stitched by location after global placement: 16 chains of 1,720 to 1,721
flops, one lockup latch where a chain passes from ``clk`` to ``ctl_clk``
flops, and no chain ends on a synchronizer's first stage.

Left to the placer's repair, scan_en's 28,715 loads came out under 3,492
buffers in a chain 59 levels deep, with a 451 ps slew inside it, and the
setup repair rebuilt that tree again for the multicycle setup of scan_en.
The loads are now grouped by location, 16 to a leaf and four to a branch,
and the tree is kept from later repairs. One leaf buffer in a full channel
between memories was still moved away by legalization, which leaves 16
enable pins of u_refill at 314 ps in the flow's own mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - R7
     - R8
   * - Placed WNS, slow (ps)
     - -75.8
     - -86.4
   * - Routed setup, slow (ps)
     - -17.8
     - +2.6
   * - Routed hold, fast (ps)
     - +4.0
     - +5.9
   * - Utilization, aspect
     - 62.20%, 1.201
     - 62.66%, 1.204
   * - clk insertion, skew, slow (ps)
     - 311.8, 58.3
     - 298.9, 50.9

The worst placed path is now the input ``rx_tuser`` through 16 levels to
``u_ingress.rx_tready``, the dispatch decision that ``rx_tready`` takes a
cycle ahead. Placed slack moved by up to 50 ps between runs of the same RTL
with small flow changes, so the placed figure is read as a band.
