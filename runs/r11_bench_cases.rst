..
   ------------------------------------------------------------------
   r11_bench_cases.rst    directed testbench cases on the frozen RTL
   ------------------------------------------------------------------

=======================================
R11: directed testbench cases, R10 RTL
=======================================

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

2 Not yet run
=============

The capacity case of row DR21 at ``LANES`` = 2, the commit-pipeline model on
the 13-cycle bubble path, tests for the mutant survivors and the runs at
``LANES`` = 3 and 4 were not made for this record.
