..
   ------------------------------------------------------------------
   r11_bench_cases.rst    directed testbench cases on the frozen RTL
   ------------------------------------------------------------------

=============================
R11: directed testbench cases
=============================

1 Buffer walk into an all-ones buffer
=====================================

The data packer takes the high part's successor of the next data buffer over
two cycles. When the walk leaves a buffer of one block in the cycle after it
entered it, and the next buffer's first block has all ones in its low 12
bits, the read stream holds its item for a cycle. The run
``+test=walk +seed=1`` builds that case directly. Eight queues are stocked by
hand with a header buffer and data buffers whose walk ends in a one-block
buffer at low part 0x200 and a four-block buffer at low part 0xfff, with 150
bytes landing in the latter. Each of four forms is sent as one burst of eight
back-to-back frames at one beat a cycle, a frame a queue, with both write
ports ready. The bench records the cycle in which each watched block is shown
on a write port, and fails a packet whose walk did not end in the two planned
buffers.

The results are shown below. A gap of 2 cycles between the beat of the
one-block buffer and the first beat of the all-ones buffer is the hold.

.. list-table::
   :header-rows: 1

   * - Form
     - Data walk (blocks)
     - Gap (cycles)
     - First beat after the window (cycles)
   * - 0
     - split, 1, all-ones
     - 1 in 8 of 8
     - 16 to 17
   * - 1
     - split, 1, 1, all-ones
     - 2 in 8 of 8
     - 16, 18, 19, 20, 21, 22, 23, 24
   * - 2
     - split, 3, 1, all-ones
     - 2 in 8 of 8
     - 16, 18, 19, 20, 21, 22, 23, 24
   * - 3
     - unsplit, 1, all-ones
     - 3 once, then 2 in 7 of 8
     - 16, 18, 19, 20, 21, 22, 23, 24

The case is hit in 32 of 32 walks and holds the stream in 24 of them. The
hold is not made up while frames arrive at one beat a cycle, because the
read stream moves one item a cycle, so every later header of the burst is a
cycle later again. The third packet of each held burst reaches 19 cycles and
the eighth 24. The run fails the 18-cycle limit on 18 packets:

.. code-block:: text

   BENCH FAIL: packet 10: first header beat 19 cycles after its header window (limit 18)
   bench: walk: 32 of 32 walks crossed from a one-block buffer into an all-ones buffer, 24 of them held
   bench: header latency in cycles:packets 16:4 17:7 18:3 19:3 20:3 21:3 22:3 23:3 24:3

Form 0 does not hold, because a split packet's first data item only primes
the merge, so the walk has stayed a cycle in the first data buffer before it
leaves. The hold needs a one-block buffer entered from another data buffer of
a split packet, or a one-block first buffer of an unsplit packet.

The run is made by ``tb/walk.sh`` outside the sign-off bench, whose twelve
runs are all taken. It fails when fewer walks cross than were planned, and it
passes headers over the limit only while ``header_latency_walk`` stands in
the open items. The planted case ``tests/cases/walk_short_tail.sv`` leaves no
tail bytes for the all-ones buffer, and the run then reports 0 of 32 walks
crossed and fails on each packet.

2 Write-buffer capacity at two lanes
====================================

Row DR21 of the design review plans its capacity case at ``LANES`` = 4. At
the built ``LANES`` = 2 the same case now ends the run ``+test=bank``.
Queues 0 to 156 in steps of 4, forty queues of bank 0 that device 2 reaches,
are reset by queue commands and stocked with two header and two data
buffers each, and the engine then posts nothing more. Two rounds of one
minimum-size frame a queue follow as one burst, at one beat a cycle with both
write ports ready. Only kinds whose split leaves data in a 64-byte frame are
sent (UDP and TCP over IPv4, UDP over IPv6, and the IPv4 kinds with a VLAN
tag). Every frame of the first round must be placed in the buffers of slot 0
and every frame of the second round in those of slot 1, so a queue state lost
in the write buffer would send a second frame to slot 0 again.

The results at each lane count are shown below (``+test=bank +seed=1``; the
counts of three and four lanes come from section 5).

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Frames at slot 0, slot 1
     - Starts, cycles
     - Share of ``LANES``/4 starts a cycle
     - Most commit bubbles on the way
   * - 2
     - 40, 40 of 40
     - 79 in 178
     - 88.8%
     - 1
   * - 3
     - 40, 40 of 40
     - 79 in 180
     - 58.5%
     - 7
   * - 4
     - 40, 40 of 40
     - 79 in 169
     - 46.7%
     - 11

No queue state was lost, and the bank run passes at two lanes with every
header within 18 cycles. The burst does not reach the ``LANES``/4 start rate
at any lane count, because commit asks for bubbles from the first stored
entry on. Its need counts the stored entries, the entry added in the cycle,
the last commit and the commit in progress, so one stored entry with two
commits behind it exceeds the threshold of 2. A diagnostic binding of the
start log's port reasons found the port held for 70 cycles of the burst
with a write-buffer bubble owed and for 29 with the lane busy, and commit
asked for 72 bubbles in it. In the whole bank run commit asked for 1,392
bubbles at two lanes. Section 6.4 of the specification expects no bubbles at
two lanes, and the figure ``start_rate_pct`` does not see them, because its
streams spread their queues over the four banks. At four lanes the burst is
held to 0.47 starts a cycle, so the planned case at one start a cycle cannot
be made through the ingress.

The run is repeated outside the sign-off bench by ``tb/capacity.sh``, which
fails when a frame misses its planned slot or the summary is missing. The
planted case ``tests/cases/capacity_one_round.sv`` stocks the buffers of
slot 0 alone, and the run then reports 40 and 0 of 40 and fails on each
second frame:

.. code-block:: text

   BENCH FAIL: capacity: frame 2 of queue 0 was not placed in the buffers of slot 1 (drop 2 on queue 0)
   capacity: tests/cases/capacity_one_round.sv placed 40 and 0 of 40 frames in their slots, caught

In the sign-off command's bench run the bank run grows from 14,306 to
15,750 cycles with the case, and the twelve runs together took 24.2 s of
simulation against the limit of 40 s.

3 Commit-pipeline model on the RTL's bubble path
================================================

The commit-pipeline model counted 13 cycles from an owed bubble to the free
select slot, with a refill bound of 30 cycles. The RTL's path was measured
in ``+test=bank +seed=1`` with a diagnostic binding. A dispatch reaches the
select stage 10 cycles later in all 1,868 packets, and a lone bubble request
of commit holds a dispatch 4 cycles after commit decides in all 317 cases,
through commit's request register, the ingress copy, the owed count and the
registered clear flag. The free select slot therefore comes 14 cycles after
the decision and 12 cycles after the bubble is owed, as section 6.4 of the
specification states. Section 6.5 of the specification (two cycles shorter
than the model) and row DR21 (13 cycles from the decision) are one cycle
short of that.

The model now steps 12 cycles, with the refill bound of section 6.4,
2 + 14 + 12 = 28 cycles. It was run with the settings of the project's model
script (four threads), with the results below. The machine was loaded by
other jobs at the time, so the times are not those of the specification's
table.

.. list-table::
   :header-rows: 1

   * - Bubble path (owed to free slot)
     - Refill bound
     - Write buffer
     - Result
     - States, time
   * - 13 cycles (as before)
     - 30
     - 18
     - not finished within 600 s on the loaded machine
     - over 7.6 M when stopped
   * - 12 cycles (RTL)
     - 28
     - 18
     - no error found
     - 7,038,312 in 295 s
   * - 12 cycles (RTL)
     - 28
     - 17
     - no error found
     - 7,038,312 in 464 s
   * - 12 cycles (RTL)
     - 28
     - 16
     - write-buffer overflow
     - 14,971 in under 1 s
   * - 11 cycles (row DR21's 13 from the decision)
     - 26
     - 18
     - no error found
     - 4,452,970 in 153 s

Every bound holds at the RTL's path with the 18 entries of the RTL. The
write buffer needs 17 entries there, as section 6.4 derives, and the model
finds an overflow with 16, so the remark of row DR21 that 16 entries would
do is wrong by one. The overflow run is also the model's check seen to fail
on a bad input.

The project's model script was then run as it stands, with both models and
its limit of 300 s a model. The message model passed with 982,502 states in
105 s and the commit-pipeline model with 7,038,312 states in 283 s. An
earlier run of the script, beside another model run, stopped the
commit-pipeline model at the limit, so the limit leaves little margin on a
loaded machine.

4 Mutant survivors
==================

The sign-off command's mutant draw at its default seed, repeated on the R10
RTL with the testbench of section 1, caught 29 of 30 mutants over all
modules and 19 of 20 in control logic, with one more proved equivalent, in
1,383 s. Its survivors are ``rxe_commit.sv:916`` and ``rxe_qsel.sv:277``.
The same draw on the RTL of run R9 also left ``rxe_parse_lane.sv:127`` and
``rxe_csr.sv:306``.

These four survivors were traced
through the RTL to the ports. None changes a port in a way that the
interface specification defines, so none can be caught by a better test of
the testbench, and each stays listed. The design is not changed for them.
The reasons are given below.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Mutant
     - Change
     - Why no port check can catch it
   * - ``rxe_commit.sv:916``
     - bit 3 of commit's count of bubbles on the way stuck at 0
     - The count rises by one a request and falls by one in every cycle
       without a packet at the select stage. At two lanes at most two
       packets reach that stage in any four cycles, so the count falls at
       least every second cycle, and it never exceeded 1 in any of the
       twelve runs (section 5). Bit 3 needs eight bubbles on the way, which
       the count reached only at three and four lanes (7 and 11 in the bank
       run). Even there the bit only makes commit ask for more bubbles, which
       costs starts but places every packet alike.
   * - ``rxe_qsel.sv:277``
     - the output register of queue select loads in every cycle, not only
       with a valid result
     - The payload then differs only while its valid is low. Commit reads
       the cache and state memories only for a valid packet, and every
       stage register that takes the payload is used only with its valid or
       command bit. A queue command that takes the empty slot writes all
       five fields of the queue state, so the forwarding flags it inherits
       from the payload select nothing that reaches a port.
   * - ``rxe_parse_lane.sv:127``
     - bit 4 of the lane's held device inverted at the capture multiplexer,
       so it toggles in every cycle that does not capture
     - The held device is read once, in walk cycle 4, four cycles after the
       capture, so the bit has been inverted four times and reads right. The
       ingress never loads a busy lane, so no capture falls between. The
       mutant is equivalent, and the proof did not finish on the whole tile.
   * - ``rxe_csr.sv:306``
     - bit 11 of the read data set after a core-domain write
     - ``csr_rdata`` changes only while ``csr_rvalid`` is low, during the
       write response. Every read loads ``csr_rdata`` in the edge that raises
       ``csr_rvalid``, and the interface specification defines an output's
       payload only while its valid is high (section 1). A control-domain
       write already leaves the old register value on ``csr_rdata``, so no
       rule of read data outside a read holds for the RTL either.

The first mutant could be caught only by a run at three or four lanes, where
it shows as extra bubbles and fewer starts, which the sign-off testbench
does not run because it keeps the top at its default.

5 Runs at three and four lanes
==============================

The testbench reads the lane count from ``ID`` and paces its rate figures by
it, so it runs unchanged at any count. The sign-off testbench keeps the top
at its default of two lanes. ``tb/lanes.sh --lanes N`` runs the twelve
sign-off runs with the top's parameter set by a configuration of
``tb/rxe_lanes.sv``, lets each run go on past its failures
(``+error_stop``), and binds ``tb/rxe_flight_log.sv``, which reports the
most bubbles of commit on the way. The script fails when ``ID`` reads
another lane count than the one asked for. The planted case
``tests/cases/lanes_not_applied.sv`` is a configuration without the
parameter, and with it ``--lanes 3`` ran at two lanes and was caught.

The runs at seed 1 are shown below. A late header is one more than 18
cycles after its header window. No run failed on anything else: every
packet was placed or dropped as the reference model allows, and no
write, completion or register check failed.

.. list-table::
   :header-rows: 1

   * - Run
     - ``LANES`` = 2
     - ``LANES`` = 3, late headers (worst)
     - ``LANES`` = 4, late headers (worst)
   * - workload
     - pass
     - fail, 41 (19)
     - fail, 140 (20)
   * - burst
     - pass
     - fail, 33 (19)
     - fail, 366 (23)
   * - bank
     - pass
     - fail, 180 (19)
     - fail, 648 (23)
   * - refill
     - pass
     - fail, 49 (20)
     - fail, 140 (20)
   * - rewrite
     - pass
     - fail, 218 (19)
     - fail, 668 (21)
   * - overrun, framing, parse, backpressure, core_reset, ctl_reset, csr
     - pass
     - pass
     - pass

The throughput figures of the workload run are shown below. A figure of 100
means ``LANES``/4 starts a cycle, or the ports' two beats a cycle where the
frames need more. These runs use the project's simulator, and at two lanes
they read 100.0 where the sign-off command's own run of R10 read 99.8.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``LANES`` = 2
     - ``LANES`` = 3
     - ``LANES`` = 4
   * - ``beat_rate_pct``
     - 100.0
     - 100.0
     - 100.0
   * - ``start_rate_pct``
     - 100.0
     - 70.7
     - 53.5
   * - mixed window
     - 100.0
     - 72.6
     - 62.7
   * - unsplit window
     - 100.0
     - 71.6
     - 53.5
   * - TCP window
     - 100.0
     - 70.7
     - 66.3

The back end, sized for two lanes, does not sustain ``LANES``/4 starts a
cycle at three or four lanes. The unsplit window takes 232 frames in 432
cycles at four lanes, 0.54 starts a cycle, against 0.50 at two lanes, and
three lanes give the same 0.54. The start log, bound into the workload run
at each count, gives the causes of the missed starts in the three windows
below.

.. list-table::
   :header-rows: 1

   * - Cause
     - ``LANES`` = 3
     - ``LANES`` = 4
   * - port held, write beats owed (admission)
     - 343
     - 400
   * - bubble for a refill, held at the port or at dispatch
     - 108
     - 231
   * - port held, lane busy
     - 50
     - 0
   * - window beat not yet at the port
     - 167
     - 264

Admission control holds most of the starts, because ``ADMIT_BEATS`` and
``PACKETS_MAX`` are set for what the two-lane pipeline holds, and refill
bubbles take a larger share of the free select slots as the lanes fill
them. Headers miss the 18-cycle limit by up to 5 cycles, and their cause
was not traced. ``LANES`` = 3 and 4 are therefore a limitation of the
parameter: the top builds and places every packet as the reference model
expects, but it meets neither the start rate nor the header limit. The beat rate of long frames stays at 100
at every count.

6 Open items
============

- The start rate of a one-bank burst at two lanes is 88.8% of the two-lane
  rate, because commit asks for bubbles from its first stored entry on,
  which section 6.4 of the specification does not expect. No figure of the
  sign-off measures it.
- Section 6.5 of the specification and row DR21 state a bubble path one
  cycle shorter than the RTL's, which the model now steps.
- The four mutant survivors of section 4 stay listed.
- ``LANES`` = 3 and 4 do not meet the start rate or the header limit
  (section 5). Nothing in the sign-off runs them.
- The header latency of the buffer walk (section 1) is unchanged.
