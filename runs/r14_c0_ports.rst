..
   ------------------------------------------------------------------
   r14_c0_ports.rst    C0 port mends, new layout and sign-off
   ------------------------------------------------------------------

==========================================
R14 C0: withdrawn accesses and admission
==========================================

1 Cause and fix
===============

Two faults at the ports were found in the RTL that C0 shares with A0, B0
and B1.

The AXI4-Lite slave latched an access when it saw the valids, raised its
ready signals for the next edge, and took that edge as the handshake
without looking at the valids again. A master that is reset from the fall
of ``ctl_rst_n`` drops its valids at once, while the slave's domain enters
reset three to four cycles later, so a withdrawn write, queue command or
read was still carried out and answered. In ``SLAVE_ACCEPT`` the slave now
checks the accepted channel's valids, returns to idle without effect or
response when they are low, and flips the bridge's request toggle only on
a real handshake.

The ingress decides ``rx_tready`` a cycle ahead. Its admission term took
the beat at the port to be taken as the last of its frame whatever
``rx_tvalid`` and ``rx_tlast`` were, and its room term counted a beat that
may arrive from ``rx_tready`` alone. So beat 1 of a frame was held while
the frame's first beat was taken, and a last beat after a pause was held
while the port was idle, whenever the owed write beats exceeded
``ADMIT_BEATS`` or the frames in flight were full. Both terms are now
formed inside each of the eight ready cases from that case's own
acceptance and next-beat flag (``c0/c0_rtl.patch``).

2 Bench
=======

The three directed runs below were written against the Zavijava-RXE
Interface Specification, sections 3, 7 and 9.3, and the Specification,
section 12. Each runs C0's testbench on A0's RTL, on B1's copy and on C0.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Run
     - A0 and B1 (old C0 the same)
     - C0
   * - ``+test=ctl_withdraw``, 20 control resets
     - 16 errors: ``DEV_CFG`` write made at 4 phases, 4 queues lose their
       buffers, 8 responses to withdrawn ``SCRATCH`` accesses
     - passes, 4 of 4 probe frames placed
   * - ``+test=split_rate``, 1,000 frames of 256 bytes, split
     - worst window 93 beats from cycle 8030, 249 beats refused in 4,249
       cycles
     - 100 in every window, none refused
   * - ``+test=pause_last``, 8 rounds
     - last beat taken a cycle late after 3 and 5 idle cycles (4 errors),
       beat 1 held a cycle in every round
     - every last beat taken when offered
   * - ``+test=ctl_reset`` with two withdrawn accesses
     - 2 errors
     - passes

``make bench_c0`` passes 20 of 20 runs on C0, B1's bench list with the
one-bank runs and the five directed runs, with the same figures as before
the mends at ``LANES`` = 2 (``beat_rate_pct`` 100.0, bank runs 100.6,
100.0 and 100.0). The 400 refill seeds show no late header, and at three
and four lanes the figures are R13's (5 of 12 runs late, worst 20 and 23
cycles, ``start_rate_pct`` 69.0 and 54.2). The function sign-off of C0's
copy (``--only design,bench,mutants,coverage``) passes with the survivors
of B1 (``rxe_commit.sv`` 919 and ``rxe_qsel.sv`` 277) and none in the
mended code.

3 Layout
========

R14 is C0's flow (``make c0_route``) on the mended RTL, with no setting
changed from R13. The mends leave the slave and the ingress at the same
synthesized area (1,275.0 and 3,195.8 um2 against 1,277.2 and 3,202.9 for
R13's RTL synthesized today), but the new netlist came out 223 um2
larger, in the lanes (+121 um2), the data packer (+90 um2) and the write
scheduler (+28 um2), which the mends do not touch. Area by kind
(``scripts/area_kinds.py``) against A0 is shown below.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Kind (um2)
     - A0, R12
     - R14 flow
     - R14 with closing ECO
   * - Flops
     - 10,606.5
     - 10,890.6
     - 10,890.6
   * - Logic
     - 8,421.8
     - 8,471.0
     - 8,471.0
   * - Clock tree
     - 964.1
     - 1,007.3
     - 1,007.3
   * - Hold buffers
     - 361.4
     - 461.5
     - 679.0
   * - Repair buffers
     - 1,456.6
     - 1,969.2
     - 1,969.2
   * - Cells
     - 22,534.8
     - 23,535.2
     - 23,752.7
   * - Utilization
     - 62.80%
     - 64.10%
     - 64.38%

The flow ended at setup +12.6 ps and hold -3.0 ps at the fast corner, with
9 ends below 0 and 27 below the closing ECO's margin of 0.5 ps, all of
them input and scan paths. The closing ECO added 2,947 hold
buffers and resized 82 cells, moved 4 cells up to 4.2 um, and left hold
at +2.3 ps with no pin over 120 ps and no router DRC marker. Its buffers
took setup from +12.6 ps to +0.9 ps on its own extraction. Global
routing reported an overflow of 439 tracks, which detailed routing
cleared. Placed slack is +34.1 ps.

.. code-block:: text

   C0, extracted
     corner   check      worst (ps)     total (ps)
     slow     setup             0.9            0.0
     fast     hold              2.3            0.0
   Utilization                64.38% (cells 23753 um2, macros 25875 um2)
   clk      slow    29130      47    332.7    308.1    362.4     54.3

The utilization target is missed at 64.38% against R13's 63.94% and
stays open as ``c0_routed_utilization``. No trial flow was run for it.
The closing ECO is still needed, so it stays the flow's last stage.

4 Sign-off
==========

The whole sign-off of C0 ran on R14 at commit adad90e, with the locked
limits that set the planned size of 85,000 cells, ``-j 4``, in 5,714 s.
Its lines are below.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1436 s
   PASS  electrical   13 of 13 items passed, 1426 s
   PASS  ir           2 of 2 items passed, 3835 s
   PASS  mutants      2 of 2 items passed, 5712 s
   SIGNOFF PASS rxe_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R13 (release 2.0)
     - R14
   * - Setup, worst of both modes (ps)
     - +14.0
     - +4.7, ``rx_tkeep[21]`` to ``u_ingress.entry[258]``
   * - Hold at 10 ps uncertainty (ps)
     - +1.8
     - +2.6
   * - Worst data-pin transition (ps)
     - 107.2
     - 111.6
   * - Static drop, VDD and VSS
     - 0.97%, 1.35%
     - 1.12%, 1.19%
   * - Power, workload run (mW)
     - 163.3
     - 163.2
   * - Mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 19 of 20 (one proved equivalent)
   * - Lines and branches covered
     - 100% of 2,101, 100% of 778
     - 100% of 2,107, 100% of 783

The survivors are B1's, ``rxe_commit.sv`` 919 (all) and ``rxe_qsel.sv``
277 (control). No mutant in the mended code survived. The
``--record`` option wrote C0's new row to ``runs/signoff.csv``.

Not run for R14: the release check (``make signoff`` from a fresh clone),
and the whole sign-offs of B0 and B1 under the new locked size, whose
designs the mends do not change.
