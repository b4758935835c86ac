..
   ------------------------------------------------------------------
   r11_hold_clock.rst    fast-corner hold view and clock skew
   ------------------------------------------------------------------

=========================================
R11b: fast-corner hold and the clock tree
=========================================

1 Scope
=======

Run R11b is the frozen RTL and placement of R10, taken again from the clock
tree stage at ``THREADS`` = 4 (R10's placement was made at 8). It mends two
open items of R10: hold at the fast corner, which the sign-off command read
at -2.19 ps on 18 input paths while the flow's own report read +5.0 ps, and
the clk skew of 69.4 ps at the slow corner against the 60 ps limit.

2 Fast-corner hold
==================

2.1 Cause
---------

Input delays count from the register whose clock arrival lies nearest the
mean (the sign-off command's port budget procedure), and that register is
picked when the constraints are read. Every stage from the clock tree on
read them straight after the database, before any parasitics were loaded,
so the pick was made on timing without wires. In R10 it fell on
``u_refill.entry[475]``, whose early arrival at the fast corner is 188.6 ps
on the routed wires, where the sign-off command picks
``g_lane[1].u_lane.u_toeplitz.input_rest[205]`` at 182.4 ps. Every input
path therefore started 6.2 ps later in the flow than in sign-off, which hid
the misses from hold repair.

The rest of the gap came from the parasitics. The router's own extraction
reads the same routed design with about 8% more capacitance and faster
clock nets than OpenROAD's extractor, which sign-off uses, so that the
fast clk mean read 194.4 ps against 197.8 ps. With the reference picked again on
routed wires the flow still read the input paths 0.4 to 1.5 ps better,
and register-to-register scan paths up to 3 ps better (+5.6 ps against
+2.5 ps at the SI pin of ``u_staging.buffer[211]``).

The other suspects were ruled out on the R10 database: with sign-off's
parasitics and reference register the flow's capture clock, data path and
library hold time agree with sign-off's report to 0.05 ps, so the driving
cell, the derates and the corner set-up are the same in both.

2.2 Fix
-------

The detailed-routing stage now reads the constraints again on extracted
wires before its hold and setup repair, so that the repair sees input paths
with sign-off's reference. The finish stage extracts the final DEF with
OpenROAD's extractor (``flow/extract.tcl``, with the kit's cut resistances)
and reads the constraints again, then the parasitics, before its report. On
R10 the new extraction gives a SPEF identical to sign-off's but for its date
line. Hold repair keeps the flow's margin (``HOLD_MARGIN`` = 5 ps) and runs,
as before, in the router's repair after detailed routing.

2.3 Readings side by side
-------------------------

The table below gives the 20 worst hold ends of sign-off on R10 (func
mode, FF), with the flow's fast-corner reading of the same database as
R10's finish stage made it, with the reference picked again on the
router's extraction, and with both fixes. Slacks are in ps.

.. list-table::
   :header-rows: 1
   :widths: 34 14 10 14 14 14

   * - End
     - Start
     - Sign-off
     - Flow, R10
     - Reference only
     - Both fixes
   * - ``u_ingress.entry[299]$_DFFE_PP_/D``
     - ``rx_tkeep[26]``
     - -2.19
     - +5.64
     - -0.85
     - -2.29
   * - ``u_ingress.entry[298]$_DFFE_PP_/D``
     - ``rx_tkeep[26]``
     - -2.16
     - +5.69
     - -0.79
     - -2.26
   * - ``u_ingress.entry[294]$_DFFE_PP_/D``
     - ``rx_tkeep[26]``
     - -2.12
     - +5.71
     - -0.77
     - -2.22
   * - ``u_ingress.entry[297]$_DFFE_PP_/D``
     - ``rx_tkeep[26]``
     - -2.10
     - +5.85
     - -0.64
     - -2.20
   * - ``u_ingress.entry[966]$_DFFE_PP_/D``
     - ``rx_tkeep[35]``
     - -2.08
     - +5.11
     - -1.37
     - -2.27
   * - ``u_ingress.entry[971]$_DFFE_PP_/D``
     - ``rx_tkeep[35]``
     - -1.94
     - +5.37
     - -1.12
     - -2.13
   * - ``u_ingress.entry[119]$_DFFE_PP_/SI``
     - ``scan_in[0]``
     - -1.84
     - +5.69
     - -0.80
     - -1.98
   * - ``u_ingress.entry[301]$_DFFE_PP_/D``
     - ``rx_tkeep[26]``
     - -1.82
     - +5.95
     - -0.53
     - -1.92
   * - ``u_ingress.entry[968]$_DFFE_PP_/D``
     - ``rx_tkeep[35]``
     - -1.71
     - +5.31
     - -1.17
     - -1.90
   * - ``u_ingress.entry[300]$_DFFE_PP_/D``
     - ``rx_tkeep[26]``
     - -1.64
     - +6.24
     - -0.24
     - -1.74
   * - ``u_ingress.entry[296]$_DFFE_PP_/D``
     - ``rx_tkeep[26]``
     - -1.28
     - +6.58
     - +0.09
     - -1.38
   * - ``u_ingress.entry[303]$_DFFE_PP_/D``
     - ``rx_tkeep[27]``
     - -1.13
     - +6.69
     - +0.20
     - -1.25
   * - ``u_ingress.entry[302]$_DFFE_PP_/D``
     - ``rx_tkeep[27]``
     - -1.02
     - +6.70
     - +0.21
     - -1.14
   * - ``u_ingress.entry[969]$_DFFE_PP_/D``
     - ``rx_tkeep[35]``
     - -0.86
     - +6.39
     - -0.09
     - -1.05
   * - ``u_ingress.entry[1099]$_DFFE_PP_/D``
     - ``rx_tdata[415]``
     - -0.65
     - +6.19
     - -0.29
     - -0.72
   * - ``u_ingress.entry[970]$_DFFE_PP_/D``
     - ``rx_tkeep[35]``
     - -0.61
     - +6.77
     - +0.28
     - -0.80
   * - ``u_ingress.entry[327]$_DFFE_PP_/D``
     - ``rx_tkeep[30]``
     - -0.52
     - +6.58
     - +0.09
     - -0.65
   * - ``u_ingress.entry[373]$_DFFE_PP_/D``
     - ``rx_tkeep[35]``
     - -0.09
     - +7.25
     - +0.76
     - -0.22
   * - ``u_ingress.entry[368]$_DFFE_PP_/D``
     - ``rx_tkeep[35]``
     - +0.09
     - +7.31
     - +0.82
     - -0.05
   * - ``u_ingress.entry[370]$_DFFE_PP_/D``
     - ``rx_tkeep[35]``
     - +0.15
     - +7.20
     - +0.72
     - +0.02

The 20 worst hold ends of sign-off on R11b (func mode, FF) are compared
below with the flow's reading of the same database, made as its finish
stage makes it. Slacks are in ps.

.. list-table::
   :header-rows: 1
   :widths: 38 34 10 10 8

   * - End
     - Start
     - Sign-off
     - Flow
     - Flow less sign-off
   * - ``u_ingress.lane_extension2[9]$_DFFE_PP_/SI``
     - ``u_ingress.lane_extension2[19]$_DFFE_PP_/QN``
     - +4.46
     - +4.54
     - +0.08
   * - ``u_ingress.lane_extension2[8]$_DFFE_PP_/SI``
     - ``u_ingress.lane_extension2[16]$_DFFE_PP_/QN``
     - +4.64
     - +4.72
     - +0.07
   * - ``u_ingress.entry[13]$_DFFE_PP_/D``
     - ``rx_tuser[13]``
     - +5.91
     - +4.93
     - -0.98
   * - ``u_ingress.stage_data[353]$_DFFE_PP_/SI``
     - ``u_ingress.lane_extension2[15]$_DFFE_PP_/QN``
     - +6.52
     - +6.58
     - +0.05
   * - ``u_ingress.entry[311]$_DFFE_PP_/D``
     - ``rx_tkeep[28]``
     - +6.92
     - +5.85
     - -1.06
   * - ``u_ingress.entry[310]$_DFFE_PP_/D``
     - ``rx_tkeep[28]``
     - +7.11
     - +6.04
     - -1.06
   * - ``u_ingress.entry[314]$_DFFE_PP_/D``
     - ``rx_tkeep[28]``
     - +7.17
     - +6.10
     - -1.06
   * - ``u_refill.entry[1541]$_DFFE_PP_/SI``
     - ``u_refill.entry[1036]$_DFFE_PP_/QN``
     - +7.24
     - +7.20
     - -0.03
   * - ``u_ingress.entry[0]$_DFFE_PP_/D``
     - ``rx_tuser[0]``
     - +7.59
     - +6.61
     - -0.98
   * - ``u_ingress.entry[37]$_DFFE_PP_/D``
     - ``rx_tkeep[15]``
     - +7.62
     - +6.57
     - -1.06
   * - ``u_ingress.entry[125]$_DFFE_PP_/SI``
     - ``scan_in[11]``
     - +7.64
     - +6.57
     - -1.07
   * - ``g_lane[1].u_lane.transport_slot_held[3]$_DFFE_PP_/SI``
     - ``g_lane[1].u_lane.split_offset[7]$_DFFE_PP_/QN``
     - +7.64
     - +7.66
     - +0.01
   * - ``u_ingress.entry[635]$_DFFE_PP_/D``
     - ``rx_tkeep[15]``
     - +7.65
     - +6.59
     - -1.06
   * - ``u_refill.entry[121]$_DFFE_PP_/SI``
     - ``u_refill.entry[1634]$_DFFE_PP_/QN``
     - +7.77
     - +7.75
     - -0.02
   * - ``u_ingress.entry[909]$_DFFE_PP_/D``
     - ``rx_tkeep[28]``
     - +7.84
     - +6.78
     - -1.06
   * - ``u_cpl.skid_valid$_SDFF_PP0_/D``
     - ``cpl_ready``
     - +7.95
     - +6.93
     - -1.02
   * - ``u_ingress.entry[912]$_DFFE_PP_/D``
     - ``rx_tkeep[28]``
     - +7.98
     - +6.91
     - -1.06
   * - ``u_ingress.entry[848]$_DFFE_PP_/D``
     - ``rx_tdata[164]``
     - +7.99
     - +6.97
     - -1.02
   * - ``u_staging.records[6][204]$_DFFE_PP_/SI``
     - ``u_staging.records[7][316]$_DFFE_PP_/QN``
     - +7.99
     - +7.98
     - -0.01
   * - ``u_refill.entry[1497]$_DFFE_PP_/SI``
     - ``u_refill.in_bank[0]$_DFFE_PP_/QN``
     - +8.07
     - +8.12
     - +0.05

Register-to-register ends agree within 0.08 ps. Input ends read 0.98 to
1.07 ps worse in the flow than in sign-off, so the flow errs on the safe
side there. The cause is the pick of the reference register, which goes by
the middle of each register's early and late arrival. With two corners
loaded the flow picks the register nearest the mean at both,
``g_lane[1].u_lane.u_toeplitz.key_bits[219]`` (fast corner 177.4 to
206.7 ps), while sign-off, with the fast corner alone, picks
``u_csr.g_counter[1].count_upper[397]`` (178.4 to 205.8 ps). Both lie
within 0.1 ps of the fast mean of 192.1 ps, but their early arrivals, from
which hold is timed, are 1.0 ps apart. A flow session with the fast corner
alone picked yet another register near the mean and read the input ends
0.5 ps worse again, so the pick scatters by about 1.5 ps among registers
of equal middle arrival. On R10 the two picks lay 0.1 to 0.2 ps apart.

3 Clock skew
============

3.1 Cause
---------

The memories are clocked from the register tree through a buffer beside
each clock pin. In R10 that buffer was put on the tree net whose driver lay
nearest the pin, and then one level up where that came nearer the mean.
Three cache memories (``u_commit.u_data_ram_0_0``, ``2_0`` and ``2_1``)
were hung on ``clknet_leaf_52_clk`` 110 to 150 um away, which brought them
to 353 to 355 ps at the slow corner against a mean of 315 ps, with 77 to
80 ps of slew at their buffers. The same leaf driver also fed the 107
``u_csr.key_inverted`` registers, which came at 345 to 347 ps, so the
registers alone spread over 61.7 ps. In R11b neither group is among the
latest sinks.

3.2 Fix
-------

Each memory clock pin still has a buffer of its own beside the pin. Its
input is now tried on the 12 nearest nets of the tree
(``CTS_MEMORY_FEEDS``), leaf nets and the levels above them, measured to
the nearest cell on each net, and then in three sizes
(``CTS_MEMORY_BUFFERS``). It keeps the feed and size that bring the pin
nearest to the registers' mean arrival at both corners without breaking
the 60 ps slew aim at the buffer or the pin. All memories try their n-th
candidate in the same round, so the search times the design 14 times. At
the clock tree stage every memory pin then lay within 17 ps of the mean.

3.3 Result
----------

Clock figures of the routed design, from the summary of each run
(extracted wires), are shown below. Skew spans every register and memory
clock pin of the clock.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - R10 mean / min / max (ps)
     - R10 skew (ps)
     - R11b mean / min / max (ps)
     - R11b skew (ps)
   * - clk, slow
     - 315.3 / 285.4 / 354.8
     - 69.4
     - 308.0 / 283.9 / 335.2
     - 51.3
   * - clk, fast
     - 194.4 / 175.2 / 226.3
     - 51.1
     - 192.1 / 174.8 / 211.7
     - 36.9
   * - ctl_clk, slow
     - 446.2 / 444.5 / 448.9
     - 4.4
     - 445.8 / 442.8 / 448.1
     - 5.3
   * - ctl_clk, fast
     - 260.3 / 258.4 / 263.6
     - 5.2
     - 260.5 / 257.6 / 263.6
     - 6.0

R10's figures come from the router's extraction and R11b's from OpenROAD's,
which reads the R10 clock tree about 4 ps slower at the slow corner. The
latest sinks of R11b at the slow corner are ``u_refill.entry`` registers at
335.2 ps, and the earliest ``u_wr_sched.skid1`` registers at 283.9 ps. At the
clock tree stage, on estimated wires, clk skew was 48.8 ps slow and 37.8 ps
fast, against 76.8 ps and 55.4 ps for R10's tree. The project's target check
passes on R11b once the open item for the slow-corner skew is removed from
the list.

4 Timing and hold buffers
=========================

The routed timing of R11b is given below, as the flow's finish stage and
the sign-off command read it.

.. list-table::
   :header-rows: 1

   * - Reading
     - Setup, slow (ps)
     - Hold, slow (ps)
     - Setup, fast (ps)
     - Hold, fast (ps)
   * - Flow, finish stage (scan_en free)
     - +6.2
     - +6.9
     - +161.4
     - +4.5
   * - Sign-off, func mode
     - +27.2
     - +8.6
     - +183.2
     - +4.46
   * - Sign-off, shift mode
     - +653.2
     - +8.6
     - +698.0
     - +4.46
   * - Sign-off R10, func mode
     - +7.5
     - +8.6
     - +169.8
     - -2.19

Every total negative slack of R11b is 0. The flow's worst setup path
(``u_csr.csr_rdata[7]`` to ``scan_out[0]`` at the core period) exists only
with scan_en free, which neither sign-off mode times; setup in func mode
improved from +7.5 to +27.2 ps with the new tree. The sign-off command's
slack check passes all 36 timing items of R11b at SS, FF and TT in both
modes, once the two open items for fast-corner hold are removed from the
list, which it otherwise fails as stale.

Hold repair names its buffers ``hold*``, and the summary now counts them.
R11b has 5,887 of them in 468.5 um2, 2.08% of the 22,472 um2 of standard
cells (R10 has 5,878 in 468.3 um2, also 2.08%). After detailed routing,
with the reference picked again, 5 ends stood under the 5 ps margin on the
router's extraction (worst +2.5 ps), and its repair mended them with 2
more hold buffers.

5 Open
======

- Input ends read about 1 ps worse in the flow than in sign-off, because
  the reference register is picked among registers of equal middle
  arrival whose early arrivals scatter by about 1.5 ps (section 2.3). The
  agreement within 1 ps holds for register ends only.
- Global routing still reads the constraints before any parasitics are
  loaded, so its hold repair sees input paths with a reference picked
  without wires; detailed routing's repair makes up for it.
- Detailed routing's repair still times on the router's extraction, which
  read hold up to 3 ps better than OpenROAD's on R10. The 5 ps margin
  covered it on R11b (+4.46 ps at sign-off).
- The whole sign-off command was not run on R11b, only its slack check.
  The clock tree, the routing and the repairs changed, so electrical,
  clocks, drc and the rest need a run.
- R11b's placement is R10's, made at ``THREADS`` = 8, while the stages from
  the clock tree on ran at 4.
