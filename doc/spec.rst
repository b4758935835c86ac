..
   ------------------------------------------------------------------
   spec.rst    specification of the rxe receive tile
   ------------------------------------------------------------------

==========================
Zavijava-RXE Specification
==========================

1 Design
========

The tile ``rxe`` is the receive engine of one 400G Ethernet port, and the
chip carries two of them. It takes frames from the port's switch on a 512-bit
AXI4-Stream and parses the first 128 bytes of each frame in one of ``LANES``
parse lanes. A lane finds the split offset and the hash-report type, and
computes the 32-bit Toeplitz hash with the device's key. The device's
indirection table then selects one of 1,024 receive queues, and the commit
stage takes the queue's cached header and data buffers. The packers write the
20-byte virtio-net header, the transport headers and the realigned payload to
guest memory on two 512-bit write ports. The virtqueue engine refills the
buffer caches and receives one completion for each placed packet. Keys,
tables, device settings and counters are reached over a 32-bit AXI4-Lite
port.

The tile serves 32 devices. A device is one virtio-net function with its own
key, indirection table and settings, and its table may name any of the
1,024 queues. The tile does not check which device a queue belongs to.

The ports, registers and word formats are given in the Zavijava-RXE
Interface Specification. The main figures of the tile are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Process and corner
     - ASAP7, slow corner SS at 0.63 V and 100 C, hold also at FF
   * - Core clock
     - 1.35 GHz (740.7 ps)
   * - Size
     - about 85,000 placed cells and 47 memory macros, one flat level
   * - Devices and queues
     - 32 devices, 1,024 queues, 128 table entries a device
   * - Ingress
     - one 64-byte beat a cycle, ``LANES``/4 frame starts a cycle
   * - Header window
     - first 128 bytes of the frame
   * - Write ports
     - two, 512 bits, one beat a cycle each

The sizing parameter ``LANES`` of the top ranges from 2 to 4 and is 2 by
default, the value whose placed cell count comes nearest the planned size.
The planned size is held within 10% on the placed netlist. The function is
not cut to meet it, and nothing is added to reach it. Minimum-size frames at
400G arrive at 0.44 a cycle, which two lanes carry, and more lanes absorb
bursts from the switch above line rate. The testbench runs at the default.
The other design parameters are listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Parameter
     - Value
     - Use
   * - ``LANES``
     - 2 (2 to 4)
     - parse lanes, each taking one header window every four cycles
   * - ``PACKETS_MAX``
     - 7 x ``LANES``
     - frames in flight from their first beat until they are finished, 14 at
       the default, derived in the top
   * - ``ADMIT_BEATS``
     - set in RTL
     - owed write beats above which a frame start is held (section 4.3)

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The tile has two clocks. Both enter at the southwest corner, where the chip's
clock spine ends, and neither is asynchronous to the other. The clocks are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 16 40

   * - Clock
     - Pin
     - Frequency
     - Period
     - Mean insertion at the slow corner
   * - Core
     - ``clk``
     - 1.35 GHz
     - 740.7 ps
     - at most 380 ps
   * - Control
     - ``ctl_clk``
     - 675 MHz
     - 1,481.4 ps
     - 450 ps within 30 ps, to match the DMA engine
   * - Scan shift
     - both
     - 100 MHz
     - 10 ns
     - not a target

``ctl_clk`` is the chip clock unit's divide-by-two of ``clk``, and its rising
edges coincide at the tile's pins with every second rising edge of ``clk``.
The constraints declare it as a clock generated from the ``clk`` port,
divided by two, on the ``ctl_clk`` port, so the crossings between the two
domains are synchronous and are timed by static timing analysis. The
AXI4-Lite port is timed on ``ctl_clk``, the divided clock at the boundary,
and every other port on ``clk``. In scan shift the chip's clock unit drives
both pins from the tester clock in phase.

2.2 Resets
----------

Each domain has its own reset. ``rst_n`` resets the core domain and
``ctl_rst_n`` the control domain. Both are active low and may be asserted
asynchronously. Each is synchronized in its own domain by two flops, and
every flop of the tile has a synchronous reset, because the kit's scan flops
have no asynchronous reset. The clocks must therefore run while a reset is
asserted. Every unit registers the synchronized reset once and resets from
that local copy, so no single net drives every flop. The handshakes of the
ingress, refill, write and completion ports close on the synchronized reset
itself, a cycle ahead of the local copies, so that nothing is offered or
accepted once the core is in reset.

The device settings live in core-domain registers, written through the same
bridge as keys and tables, so a control reset alone leaves the datapath
configured. After a core reset the owning units zero their memories in
256 cycles before the core is ready. The effect of a reset of one domain
alone is shown below. What is seen at the ports during and after each reset
is given in the Zavijava-RXE Interface Specification, section 9.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - State
     - Core reset alone
     - Control reset alone
   * - Packets in flight, staging, write beats and completions
     - lost
     - kept, traffic continues
   * - Queue states and cached buffers
     - zeroed, so every queue is disabled and every cached buffer is
       discarded
     - kept
   * - Keys, tables and device settings
     - zeroed, so every device is disabled
     - kept
   * - Counters
     - zeroed
     - kept, still counting
   * - ``SCRATCH``
     - kept
     - zeroed
   * - AXI4-Lite slave
     - control-domain registers still answer, core-domain accesses wait for
       the core to be ready, and one that is pending ends with SLVERR
     - returns to idle, and accepts nothing until the bridge's core side is
       idle

Because a core reset discards the cached buffers without completions, the
virtqueue engine must treat every buffer it had posted as returned and
enable each queue again with a queue command (section 6.3). It posts new
buffers to a queue only after that command's response.

2.3 Modes
---------

Timing is signed off in the two modes shown below.

.. list-table::
   :header-rows: 1
   :widths: 15 50 35

   * - Mode
     - Clocks
     - Held by case analysis
   * - ``func``
     - ``clk`` at 740.7 ps, ``ctl_clk`` at 1,481.4 ps
     - ``scan_en`` = 0
   * - ``shift``
     - ``clk`` and ``ctl_clk`` at 10 ns, in phase
     - ``scan_en`` = 1

Capture runs at the shift frequency with ``scan_en`` low, so its paths are a
subset of ``func`` at a tenth of the clock rate and need no mode of their
own.

3 Timing budget
===============

3.1 Setup budget
----------------

The cycle at the slow corner is shared out as shown below. The 5% derate is
taken on the whole of the period less uncertainty, so that it also covers
the unshared branches of the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ps
   * - Core clock period
     - 740.7
   * - Setup uncertainty
     - -22.0
   * - OCV derate, 5% of 718.7 ps
     - -35.9
   * - Clock skew
     - -60.0
   * - Left for launch, logic and capture
     - 622.8
   * - Scan flop clock-to-output (about 70) and setup (about 50)
     - -120
   * - Left for logic and wire in a flop-to-flop stage
     - 502.8

An LVT gate level of fanout three at the slow corner is taken as about 31 ps.
A stage that starts at a memory output begins with the macro's 218 ps
clock-to-output, which is raised by 10% to 240 ps because the memory views
are typical-only estimates.

3.2 Stage depth by kind
-----------------------

Every pipeline stage is held to the gate depth of its kind, given below with
the margin it leaves.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Stage kind
     - LVT levels
     - Budget
   * - Flop to flop, local
     - 12
     - 372 of 503 ps, 131 ps left for wire and fanout
   * - Starting at a memory output
     - 8
     - 248 of 333 ps (622.8 less 240 and 50), 85 ps left
   * - Crossing more than 100 um
     - 8
     - 248 of 503 ps, 255 ps left for the route and its repeaters
   * - Between units that lie apart
     - 2
     - the rest of the cycle for the route, with a register at each end
   * - Needing more
     - none
     - a register is placed first

The units that lie apart are the ingress and the lanes, the lanes and queue
select, the back end and the ingress, commit and the back end, and every
memory and its users. No ripple chain may exceed its stage's depth, so the
counters and the owed-beat and credit counts are pipelined or split, by carry
select or by an increment registered a cycle ahead.

The one-cycle commit loop is the tightest stage. It precomputes, for every
possible head and occupancy, whether the payload fits, so the state
forwarded to a following packet on the same queue only selects among
registered results.

3.3 Port budgets
----------------

Each port budget is the external delay counted from the mean clock arrival
at the tile's registers. The share inside the tile is kept for the route
between pin and flop by the following design rules.

- Every input port reaches its first register through at most three gate
  levels, except for the ``rx_tready`` select below.
- Every output port is driven straight from a register.
- A ready input only enables the hold of its own output register. It never
  enters a decision, which uses registered state such as the previous
  cycle's acceptance.
- ``rx_tready`` is a register. Its next value is formed from registered
  state once for each value of ``rx_tvalid``, ``rx_tlast`` and the length
  compare on ``rx_tuser`` (longer than 64 bytes), and these inputs only
  select among the eight candidates at the flop. A skid buffer takes the
  beats that arrive after a decision.

The budgets are shown below.

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - Ports
     - Clock
     - Outside (ps)
     - Inside (ps)
   * - ``rx_`` inputs and ``rx_tready``
     - ``clk``
     - 300
     - 440.7
   * - ``wr0_``, ``wr1_`` outputs
     - ``clk``
     - 370
     - 370.7
   * - ``wr0_ready``, ``wr1_ready``
     - ``clk``
     - 330
     - 410.7
   * - ``rfl_``, ``cpl_``
     - ``clk``
     - 400
     - 340.7
   * - ``csr_``
     - ``ctl_clk``
     - 670
     - 811.4
   * - ``scan_`` in ``func``
     - ``clk``
     - 50% of the period
     - 370.4
   * - every port in ``shift``
     - both
     - 30% of 10 ns
     - 7,000

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output is loaded with
5 fF in the constraints.

3.4 Clock crossings
-------------------

Paths between ``clk`` and ``ctl_clk`` are timed as synchronous paths. The skew
between the two clock pins outside the tile is invisible to the tile's
timing, so the chip must hold it within an integration limit of 15 ps either
way at every corner. The constraints add those 15 ps to the uncertainty of
every path between the two clocks, in both directions and in both modes. The
inter-clock setup uncertainty is therefore 37 ps and the hold uncertainty
20 ps (25 ps for the B0 stepping, whose hold uncertainty is 10 ps).

The two trees are built to different insertion targets, so crossing paths
also see the difference between them as skew. Timing uses propagated
clocks, and hold on the ``clk`` to ``ctl_clk`` paths is repaired with it.

3.5 Hold, slew and threshold voltage
------------------------------------

Hold is signed off at the fast corner with 5 ps of uncertainty, data-net
transition is limited to 160 ps and clock-net transition to 80 ps. The B0
stepping raises hold uncertainty to 10 ps and tightens data-net transition to
120 ps, with no new flops, added cells under 4% of instances and moved or
resized cells under 3%. The A0 flow therefore repairs hold with 5 ps of
margin above its own uncertainty and repairs data-net transition to 120 ps
while signing off at 160 ps, and hold buffers stay under 7% of cell area.
About 5% of the standard-cell sites are left free after routing so that the
ECO's buffers legalise next to their pins.

LVT is the base flavour. SLVT cells, clock buffers included, are at most 28%
of the standard cells, and RVT serves hold and non-critical cells.

4 Units and pipeline
====================

4.1 Units
---------

The RTL holds one module a file. The units, in data-flow order, are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``rxe_ingress``
     - Registers the stream, writes every beat into staging, assembles the
       header window, dispatches it to the next lane in turn, and at dispatch
       reads the device's key and samples its hash types, split enable and
       report enable. Holds ``rx_tready`` for admission, staging
       space, a busy lane, padding and bubbles. Owns the key memories.
   * - ``rxe_parse_lane`` (``LANES`` copies)
     - Walks the headers, gives the split offset, hash type and hash input,
       and takes one window every four cycles with a fixed latency, so
       results leave the lanes in dispatch order.
   * - ``rxe_toeplitz`` (one a lane)
     - Hashes up to 36 input bytes with the 320-bit key, 144 input bits a
       cycle over two cycles.
   * - ``rxe_qsel``
     - Reads the device's indirection table at ``hash[6:0]``, or takes the
       device's unclassified queue. Owns the indirection memories.
   * - ``rxe_commit``
     - Reads the queue state and the six cached slots, checks laps, places
       the packet and advances the queue in one cycle, forwarding the new
       state to a following packet on the same queue. Executes queue
       commands. Owns the cache and queue-state memories.
   * - ``rxe_refill``
     - Queues refills by bank and writes each buffer into the slot named,
       in a free cycle of that bank, through one write port for the data
       slots and one for the header slots.
   * - ``rxe_staging``
     - Payload FIFO of 512-bit beats, and the packet record store that the
       packers and the completion unit share (section 4.4). One in-order
       read stream feeds both packers, and the beat holding the split point
       goes to both.
   * - ``rxe_hdr_packer``
     - Builds the virtio-net header and the header-buffer beats, up to two
       beats a cycle.
   * - ``rxe_dat_packer``
     - Realigns the payload to the data buffers, up to two beats a cycle,
       moving to the next committed buffer when one fills. Writes an
       unsplit packet whole behind its virtio-net header.
   * - ``rxe_wr_sched``
     - Puts up to two packer beats a cycle on the free write ports, header
       beats ahead of data beats. Each port keeps each packer's beats in
       stream order, and the order across the ports is free.
   * - ``rxe_cpl``
     - Retires the records in commit order. Sends one completion a placed
       packet once every write beat of the packet has been accepted, and
       retires a dropped packet once the completions of earlier packets
       have entered the completion port.
   * - ``rxe_csr``
     - AXI4-Lite slave on ``ctl_clk``, the counters, and the synchronous
       bridge that turns register, key, table and queue-command writes into
       core-domain writes.
   * - Wrappers
     - ``rxe_sram_sp``, ``rxe_sram_tp``, ``rxe_clock_gate`` and
       ``rxe_reset_sync`` hide the macros, the clock-gate cell and the
       reset synchronizer flops.

4.2 Header latency
------------------

A complete header window must start its header write within 18 cycles, with
the write ports ready. The limit is stated at the ports in the Zavijava-RXE
Interface Specification, section 4.3. The pipeline that meets it is shown
below, counted from the cycle in which the beat that completes the window is
accepted. The beat waits a cycle in the ingress skid buffer, and the lane
loads the window in the cycle after that (t0). Every lane has the same
latency.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Cycle
     - From t0
     - Step
   * - 0
     -
     - window-completing beat accepted
   * - 1
     -
     - beat at the head of the skid buffer, dispatch decided, device
       settings sampled
   * - 2
     - t0
     - the lane loads the window, the key memory is read
   * - 3 to 6
     - t0+1 to t0+4
     - parse walk and hash-input select (key registered at the lane at
       t0+2)
   * - 7 to 8
     - t0+5 to t0+6
     - Toeplitz hash, 144 input bits a cycle, and the indirection bank
       given to queue select at t0+6
   * - 9
     - t0+7
     - lane result registered, indirection read
   * - 10
     - t0+8
     - queue pick
   * - 11
     - t0+9
     - packet at the select stage, queue-state and cache read
   * - 12
     - t0+10
     - slot copy and fit precompute
   * - 13
     - t0+11
     - commit
   * - 14
     - t0+12
     - placement record written
   * - 16
     - t0+14
     - first header beat, or first data beat of an unsplit packet, valid on
       a write port when the back end is idle
   * - 17
     - t0+15
     - the same beat in a burst, behind the beats of earlier packets

The pipeline leaves two cycles of the limit when the back end is idle and
one in bursts. Results leave the lanes in dispatch order, at most one a
cycle, so commit order is the order in which the frames arrived.

A window may wait one more cycle in the skid buffer, for a busy lane, an owed
bubble or a window ahead of it, and is then dispatched in cycle 2, which
gives 17 cycles when the back end is idle and 18 in bursts. It never waits
longer, because ``rx_tready`` is decided a cycle ahead to let in a
window-completing beat only when its dispatch by cycle 2 is certain. The
decision looks at the following:

- the busy counts of the lane in turn and the one after it, after the
  dispatch of the deciding cycle,
- a window left in the skid buffer or handed over by the port in the
  deciding cycle, which must dispatch in cycle 0 or 1 ahead of the new one,
- the bubbles owed in cycles 0, 1 and 2 (section 6.4),
- what the next beat is, from the frame position at the port and, when the
  beat is already waiting there, its length and ``tlast``.

Beats that cannot complete a window are held only while a window ahead of
them waits its extra cycle in the skid buffer.
When the next beat starts a frame that the port has not yet shown, it is
taken to be a window-completing beat, and to be a frame of more than 64
bytes whose ``tlast`` comes in beat 0. Such a frame's window is dispatched
with its first pad beat, a cycle after the beat leaves the skid buffer, so
the beat is let in only if it can leave the skid buffer in cycle 1 and
dispatch in cycle 2.

A beat whose ``tlast`` comes early closes ``rx_tready`` for the next cycle,
and the port stays closed while the frame is padded, so no window waits
behind pad beats.

The staging read stream moves one payload beat a cycle, the rate at which
the ingress takes beats, so it makes up a stall only when the ingress
pauses, and every header behind a stall in a burst is late by the stall's
length. The back end is therefore built so that the stream holds an item
only when the write slots cannot take all of its beats. With both write
ports ready, the slots are short only when three beats are due in one
cycle.

4.3 Write-port bandwidth and admission control
----------------------------------------------

The ingress carries one 64-byte beat a cycle, 691 Gb/s, which is 1.73 times
line rate. At 400 Gb/s a cycle holds 37.0 bytes on the wire, and a
minimum-size frame takes 84 bytes there (64 bytes of frame with preamble and
gap), so such frames arrive at 0.441 a cycle.

A split packet needs ceil((20 + S) / 64) header beats and ceil((L - S) / 64)
data beats, and an unsplit packet ceil((20 + L) / 64) beats, where S is the
split offset and L the frame length. Because buffers are whole 64-byte
blocks, the number of data buffers does not change the beat count. The
common cases are worked out below.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 14 14 14

   * - Frame
     - S
     - Header beats
     - Data beats
     - Wire bytes
     - Beats a cycle at line rate
   * - UDP over IPv4, 64 bytes
     - 42
     - 1
     - 1
     - 84
     - 0.88
   * - TCP over IPv4, 64 bytes
     - 54
     - 2
     - 1
     - 84
     - 1.32
   * - UDP over IPv4 with a VLAN tag, 64 bytes
     - 46
     - 2
     - 1
     - 84
     - 1.32
   * - UDP over IPv6, 64 bytes
     - 62
     - 2
     - 1
     - 84
     - 1.32
   * - Unsplit, 64 bytes
     - 0
     -
     - 2
     - 84
     - 0.88
   * - Unsplit, 1,518 bytes
     - 0
     -
     - 25
     - 1,538
     - 0.60

A frame needs four write beats only from 110 bytes on (130 bytes on the
wire, 1.14 beats a cycle), so no traffic mix at line rate needs more than
1.32 write beats a cycle, against the two beats a cycle of the two ports.
The switch can, however, burst at one beat and ``LANES``/4 starts a cycle.
At ``LANES`` = 4 a burst of minimum-size TCP frames asks for three write
beats a cycle, the backlog grows by a beat a cycle, and the 18-cycle header
limit would fail after a few packets.

The ingress therefore keeps a count of owed write beats. At each frame's
first beat it adds W(L) = ((L + 83) >> 6) + 1, which bounds the frame's
write beats for any split offset up to 128. Commit gives back W(L) less the
packet's real beat count (all of W(L) for a drop), and every accepted write
beat takes one off. A frame's first beat is accepted only while the count is
at most ``ADMIT_BEATS`` and fewer than ``PACKETS_MAX`` frames are in flight.
A frame is in flight from its first beat until its completion handshake, or,
when dropped, until its record retires, once the completion of every earlier
placed packet has entered the completion port, which holds two completions
ahead of their handshakes. At line rate the
write demand stays below the ports' capacity, so the count never rises above
what the pipeline itself holds. ``ADMIT_BEATS`` is set just above that level,
so admission control acts only on bursts above line rate.

Admission control bounds the backlog of write beats, and the header limit
follows from that bound only because the write scheduler sends header beats
ahead of data beats. A header therefore never waits behind the data of
earlier packets.

4.4 Back end
------------

Commit writes one record for every packet, placed or dropped, into a store
of ``PACKETS_MAX`` records. The packers and the completion unit read the
same store, so the limit on frames in flight also bounds the records.

The staging FIFO uses 127 of its 128 words, because its pointers step
through the states of a 7-bit shift register. Its write ready is a register
that counts the writes but not the reads of the cycle, so it can report the
FIFO full while up to two beats are still free.

The completion unit retires records in commit order. A placed packet's
record retires once no register below the read stream holds one of its
beats and its completion enters the completion port, whose output and skid
registers hold two completions ahead of their handshakes. A dropped
packet's record retires as soon as it reaches the head.

The read stream takes one item a cycle, a frame beat or the empty item of a
zero-length frame, and the packers turn it into header and data beats. An
item that brings neither a header beat nor a data beat, such as every item
of a dropped packet, leaves the stream without a write slot, so a dropped
packet passes the stream at one item a cycle even while both write ports
are stalled. A
header buffer's later blocks and the data walk's next block take the
successor of the 30-bit high part of their address when the low 12 bits
carry. The successors are registered every cycle from the record's load
port, so they are ready for the packet's first item. The data walk takes
the next data buffer's successor over two cycles, a copy of its high part
and then an increment, so no increment follows a record read. The high
parts of the next buffer, of the buffer after it and of the next packet's
second data buffer are copied every cycle, and the increment takes the copy
that matches the record read after the walk's last step. The successor is
therefore ready even when the walk leaves a buffer of one block in the
cycle after entering it.

The flush beat of a packet's last item that finds no free write slot is
held in the data packer, in a register of its own, and leaves ahead of the
next item's data beats. An item that brings no data beat of its own, such as
a split packet's first data item, which only primes the merge, pops while
the beat waits, because its pop loads only the merge register. The merged
beat of an unsplit packet's first item can leave in the same cycle as the
held beat, with the virtio-net header in its first 20 bytes.

The register was added in the C0 stepping. In A0, B0 and B1 the held beat
stays in the merge register, so a priming item that carries two header
beats waits one cycle behind it, and a burst without a gap never makes the
cycle up. Seeded runs of ``+test=refill`` show a header in cycle 19 at 1 of
80 seeds on A0 and 5 of 80 on B1. The Zavijava-RXE Integration Notes list
this as an erratum of those steppings.

4.5 Header bound at two lanes
-----------------------------

The header limit of section 4.2 holds at ``LANES`` = 2 only if the read
stream never falls behind by a cycle in a burst. This section shows that it
does not. The pipeline from the ingress to the commit has a fixed depth
(section 4.2). Only the skid buffer's wait of at most one cycle varies, and
it is counted in the 18 cycles. What remains is the read stream and the
packers.

With both write ports ready, each port register drains in every cycle, so
both skid registers of the write scheduler are free at the start of every
cycle and the back end has two write slots a cycle. Header beats take the
slots first, then the held flush beat, then the item's merged beat and its
flush beat. A flush beat that finds no slot is held, as above. An item is
held only when the beats that must leave in its pop cycle exceed the two
slots. These are its header beats and its merged beat, and the held beat
when the item brings a data beat of its own, because its flush beat may then
need the register.

The beats of every item that carries a header beat are shown below, for a
split offset S. Items without a header beat need at most two slots, for
their merged beat and the held beat. Their own flush beat may always be
held.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - Item
     - Header beats
     - Data beats of its own
     - Beats that must leave with a held beat
   * - First, S of 44 or less
     - 1
     - flush beat if the frame ends in it
     - 2, the flush beat is held in turn
   * - First, S of 45 to 63
     - 2
     - flush beat if the frame ends in it
     - 2 without a flush beat; 3 with one, so the item waits a cycle
   * - First, S of 64 to 128
     - 1
     - none
     - 1, the held beat leaves beside the header beat
   * - Second, S of 65 to 108
     - 1
     - flush beat if the frame ends in it
     - 2, the flush beat is held in turn
   * - Second, S of 109 to 127
     - 2
     - flush beat if the frame ends in it
     - none, no beat is held when this item is reached

A second item of a split packet never meets a held beat, because the first
item of the same packet carries one header beat and no data beat, and the
held beat leaves beside it. The only item that waits is therefore the one
item of a frame of 64 bytes or less with S of 45 to 63, when the item just
before it in the stream left a flush beat held. Such an item needs four
beats, two header beats, the held beat and its own flush beat, which two
slots take in two cycles. Its header beats leave in the first of them,
ahead of the pop, so its own header write is not delayed.

The cycle is made up before the next window's first item. Between the item
that first held a flush beat and the waiting item, every item is the only
item of its frame, because any other item lets the held beat leave, and
the first of them is either such a frame or the second item of a two-beat
frame with S of 109 to 127. Each lane takes one window every four cycles
(section 4.1), so the two lanes take at most two windows in any four
cycles, and the waiting item and the item before it are of the two windows
of one such period. The next window's record reaches the stream at least
four cycles after the first of them. By then the stream has spent at most
four cycles on the two frames, three items and the one wait, starting in
the cycle in which the first record arrived or, in a burst, one cycle
later. The next header therefore waits at most the one cycle that section
4.2 gives a burst.

No other item waits, and the stream moves one item a cycle, the rate at
which the ingress takes beats. The first header beat of a packet is thus
valid on a write port by cycle 17 in a burst and cycle 18 after a wait in
the skid buffer, as section 4.2 gives.

Other fixes were considered. A second held register, with its own address,
count and tag, would let even the four-beat item pop at once, but that item
costs no header a cycle, and the second register would add about 580 flops
for nothing. Sending the held beat ahead of header beats would remove the
wait at the price of a header cycle in the very cases that carry two header
beats. Keeping the priming item's bytes apart instead of the held beat needs
the same 512 flops and puts the new select on the merge path of every beat
rather than on the held beat alone.

The directed run ``+test=held_flush`` builds the case of A0, B0 and B1
(a held flush beat, a split packet whose first item carries two header
beats, a burst without a gap and a later frame of one beat). It gives a
header in cycle 19 on A0's and on B1's RTL and at most 18 on C0's.
``+test=held_flush_one`` builds the four-beat item and gives at most 18 on
all three. At three and four lanes the limit is missed for another cause,
because the back end is sized for two lanes (section 7 of the Zavijava-RXE
Integration Notes).

5 Receive function
==================

5.1 Ingress
-----------

A frame starts with the first beat after reset or after a ``tlast`` beat.
The first beat's ``tuser`` gives the device d and the length L in bytes (0 to
65,535), and the length is binding. Byte k of the frame is byte k mod 64 of
beat k / 64. The ingress applies the following rules.

- A byte below L whose ``tkeep`` bit is clear, or that lies beyond an early
  ``tlast``, reads as zero.
- Bytes at L and above are discarded. Beats after the first ceil(L/64) are
  accepted and dropped until ``tlast``.
- If ``tlast`` comes before ceil(L/64) beats, the ingress pads the frame with
  zero beats up to ceil(L/64), holding ``rx_tready`` low while it pads.
- A frame with L = 0 is placed as an unsplit packet of no frame bytes,
  which is the 20-byte header alone.

A frame has a framing error, counted once for its device, when the number of
bytes with ``tkeep`` set differs from L, when a beat before the last has a
``tkeep`` bit clear, or when the last beat's ``tkeep`` is not a contiguous run
from bit 0 (an all-clear last beat is a run of length zero). A frame with
L = 0 and one beat with ``tkeep`` all clear has no framing error. A frame with a framing error is still placed, with the
zero-filled bytes, and its completion carries L.

The header window is frame bytes 0 to 127, with bytes at L and above reading
as zero. It is dispatched once the beats covering min(L, 128) bytes are in,
which is after beat 1, or after beat 0 when L is 64 or less. Dispatch goes to
the lanes in turn, at most one a cycle, and a lane takes one window every four
cycles. The ingress holds ``rx_tready`` on a window-completing beat while the
next lane is busy. The device's hash types, split enable and report enable
are sampled at dispatch and travel with the packet, and its key is read
then. The unclassified queue is read at queue select and the device enable
at commit, so a ``DEV_CFG`` write can reach a packet in flight in some of
these fields and not in others.

The ingress holds ``rx_tready`` low while the core is in reset or initialising
its memories, while staging is full, while the next lane is busy, while it
pads a short frame, on a first beat that admission control holds, and for
bubbles (section 6.4).

5.2 Parse walk
--------------

The lane walks the header window as follows. Offsets are in bytes from the
start of the frame, and a header "fits" when it lies wholly inside the window
(ends at or before byte 128) and inside L.

1. Ethernet: destination (6), source (6), type (2).
2. Up to two VLAN tags, each marked by type 0x8100 or 0x88A8 and four bytes
   long, with the next type at the tag's offset 2. A third tag, or any type
   other than 0x0800 or 0x86DD after the tags, makes the frame not IP.
3. IPv4 (type 0x0800) needs version 4, IHL of 5 or more, and a header of
   IHL x 4 bytes that fits, else the frame is not IP. The packet is a
   fragment when MF is set or the fragment offset is not zero. A fragment
   has no transport header.
4. IPv6 (type 0x86DD) needs version 6 and a 40-byte base header that fits,
   else the frame is not IP. The next-header chain is walked through at most
   two extension headers: hop-by-hop options (0), only directly after the
   base header, routing (43) and destination options (60). Each is
   (hdr_ext_len + 1) x 8 bytes long and must fit, or the walk stops with no
   transport header. Any other next header (fragment 44, a third extension
   header, AH, ESP, no next header 59 and others) means no transport header.
5. Transport: protocol 6 is TCP, with a header of data offset x 4 bytes and a
   data offset of 5 or more. Protocol 17 is UDP, with an 8-byte header. The
   transport header counts only if it fits.

Checksums, the IP total length and the IPv6 payload length are not checked.

The extension headers are those of [RFC8200]_, section 4. For the ``_EX``
hash types two IPv6 addresses may be replaced, following the mobility options
of [RFC6275]_, sections 6.3 and 6.4, within the limits below.

- A routing header of routing type 2, with segments left equal to 1 and a
  length field (hdr_ext_len) of at least 2, gives the destination address,
  which is the 16 bytes at its offset 8. When both walked extension headers
  qualify, the first gives the address.
- Only the first destination options header is searched for a home address
  option (type 0xC9, length 16), whose 16 data bytes give the source
  address. The option counts only among the first four options of the
  header, and the first such option gives the address. Options are walked
  in order, Pad1 (type 0) is one byte, any other option is type, length and
  data, and an option that runs past its header ends the walk.

5.3 Hash type and Toeplitz hash
-------------------------------

The hash types and report values follow the virtio specification [VIRTIO]_,
sections Hash calculation for incoming packets and Hash reporting for
incoming packets. Bit positions in a device's 9-bit enable mask T are IPv4 (0),
TCPv4 (1), UDPv4 (2), IPv6 (3), TCPv6 (4), UDPv6 (5), IPv6_EX (6), TCPv6_EX (7)
and UDPv6_EX (8). The type is the first match in the order below.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Packet
     - Condition, first match wins
     - Type and report value
   * - IPv4
     - TCP and TCPv4 enabled
     - TCPv4 (2)
   * -
     - UDP and UDPv4 enabled
     - UDPv4 (3)
   * -
     - IPv4 enabled
     - IPv4 (1)
   * - IPv6
     - TCP and TCPv6_EX enabled
     - TCPv6_EX (8)
   * -
     - TCP and TCPv6 enabled
     - TCPv6 (5)
   * -
     - UDP and UDPv6_EX enabled
     - UDPv6_EX (9)
   * -
     - UDP and UDPv6 enabled
     - UDPv6 (6)
   * -
     - IPv6_EX enabled
     - IPv6_EX (7)
   * -
     - IPv6 enabled
     - IPv6 (4)
   * - any
     - otherwise, and every frame that is not IP
     - none (0)

TCP and UDP here mean a transport header that the walk found. The hash input
is taken in network byte order, as the bytes stand in the frame. It is shown
below.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Type
     - Input
     - Bytes
   * - IPv4
     - source address, destination address
     - 8
   * - TCPv4, UDPv4
     - source address, destination address, source port, destination port
     - 12
   * - IPv6, IPv6_EX
     - source address, destination address
     - 32
   * - TCPv6, UDPv6, TCPv6_EX, UDPv6_EX
     - source address, destination address, source port, destination port
     - 36

The replaced addresses of section 5.2 are used for the three ``_EX`` types
only, and an ``_EX`` type without the extension headers hashes the plain
addresses. The hash is the Toeplitz hash of Microsoft's RSS hashing functions
[RSSHASH]_. The 40-byte key K[0] to K[39] is held with key bit i equal to bit
7 - (i mod 8) of K[i / 8]. For each input bit j that is one, counting from
the most significant bit of input byte 0, the result is XORed with key bits
j to j + 31 taken as a 32-bit number whose most significant bit is key bit j.
A packet of type none has hash 0.

5.4 Split offset
----------------

When the device's split enable is set and the walk found a TCP or UDP header,
the split offset S is the end of the transport header in bytes from the start
of the frame, which is at most 128 and at most L. Otherwise S is 0 and the
packet goes unsplit. The split does not depend on the enabled hash types.
Fragments, other protocols, headers that do not fit the window or the frame,
and devices with split disabled all go unsplit. Placement can still send a
packet with S > 0 unsplit (section 5.6).

5.5 Queue select
----------------

A packet of report type none goes to its device's unclassified queue.
Any other packet goes to the queue in entry ``hash[6:0]`` of its device's
indirection table. The choice of queue does not depend on the device's report
enable.

5.6 Queue state and placement
-----------------------------

Each queue has data slots 0 to 3 and header slots 0 and 1. A slot holds a lap
bit, a block address (guest address bits 47:6) and ``blocks_m1``, which gives
the buffer length as (``blocks_m1`` + 1) x 64 bytes, from 64 bytes to
256 KiB. The queue state holds the data head ``hd`` (two bits), the data lap
``ld``, the header head ``hh`` (one bit), the header lap ``lh`` and the
queue's enable.

Data position k (0 to 3) is slot (``hd`` + k) mod 4, and its expected lap is
``ld`` while ``hd`` + k < 4 and the inverse of ``ld`` beyond. A position is
available when the slot's lap equals its expected lap. The data occupancy is
the number of consecutive available positions from position 0. Header
positions 0 and 1 are defined in the same way from ``hh`` and ``lh`` over two
slots. A lap fault is any available position after the first unavailable one,
among the data positions or among the header positions.

Commit checks each packet in the order shown below, and the first check that
fails decides the outcome.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Step
     - Check
     - Outcome when it fails
   * - 1
     - device enabled
     - dropped, ``DROP_DISABLED`` counted
   * - 2
     - queue enabled
     - dropped, ``DROP_DISABLED`` counted
   * - 3
     - no lap fault
     - queue disabled, packet dropped, ``PROTOCOL_ERRORS`` counted
   * - 4
     - the packet fits
     - dropped, ``DROP_NO_BUFFER`` counted
   * - 5
     -
     - placed

A packet with S > 0 is split when header position 0 is available and
20 + S is no more than that header buffer's length, and otherwise goes
unsplit. The data bytes are D = L - S for a split packet and D = 20 + L for
an unsplit one. The data buffers needed, n, are the least k for which the
first k data positions hold at least D bytes (n = 0 when D = 0), and the
packet fits when n is no more than the data occupancy. Placement advances
``hd`` by n, inverting ``ld`` when it wraps past slot 3, and a split packet
advances ``hh`` by one, inverting ``lh`` when it wraps. The header's
num_buffers is n, plus one for a split packet. A dropped packet consumes
nothing and leaves the queue as it was, except that a lap fault also disables
the queue.

Counters are kept for each device, and a packet's events count for the
device named by its ``tuser``.

5.7 Buffer contents
-------------------

The header buffer of a split packet holds the virtio-net header in bytes 0 to
19 and frame bytes 0 to S - 1 after it. The data buffers hold frame bytes S to
L - 1 of a split packet, or the virtio-net header and frame bytes 0 to L - 1
of an unsplit one. They are filled in position order from position 0, each to
its full length before the next. The header fields follow the virtio
specification's network device header [VIRTIO]_, section Device Operation,
with the values shown below. Multi-byte fields are little-endian.

.. list-table::
   :header-rows: 1
   :widths: 10 10 22 58

   * - Offset
     - Bytes
     - Field
     - Value
   * - 0
     - 1
     - flags
     - 0
   * - 1
     - 1
     - gso_type
     - 0 (no segmentation)
   * - 2
     - 2
     - hdr_len
     - S for a split packet, else 0
   * - 4
     - 2
     - gso_size
     - 0
   * - 6
     - 2
     - csum_start
     - 0
   * - 8
     - 2
     - csum_offset
     - 0
   * - 10
     - 2
     - num_buffers
     - n, plus one for a split packet
   * - 12
     - 4
     - hash_value
     - the hash, or 0 when the device's report enable is clear
   * - 16
     - 2
     - hash_report
     - the report value, or 0 when the device's report enable is clear
   * - 18
     - 2
     - padding
     - 0

The beats that carry these bytes, their addresses and strobes are specified in
the Zavijava-RXE Interface Specification, section 4.

5.8 Completions
---------------

Each placed packet gets one completion, sent once every write beat of the
packet has been accepted on either port. Completions leave in commit order,
which is the order of arrival among placed packets. A dropped packet gets
none. The completion reports the queue, device, length, num_buffers, whether
the packet was split, the header slot used, the first data slot (the data
head before the commit), the number of data buffers used and S. Its format is
in the Zavijava-RXE Interface Specification, section 6.

5.9 Counters
------------

Each device has the six counters shown below. Their widths and the way they
are read are given in the Zavijava-RXE Interface Specification, section 8.5.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Index
     - Counter
     - Counts, for the packet's device
   * - 0
     - ``RX_PACKETS``
     - every frame, at its first beat
   * - 1
     - ``PLACED``
     - every placed packet, at its completion handshake
   * - 2
     - ``DROP_DISABLED``
     - packets dropped because the device or the queue is disabled
   * - 3
     - ``DROP_NO_BUFFER``
     - packets dropped because they do not fit the queue's buffers
   * - 4
     - ``FRAMING_ERRORS``
     - frames with a framing error, once a frame
   * - 5
     - ``PROTOCOL_ERRORS``
     - lap faults found at commit

Once no frame of a device is in flight, ``RX_PACKETS`` equals the sum of
``PLACED``, ``DROP_DISABLED``, ``DROP_NO_BUFFER`` and ``PROTOCOL_ERRORS``,
modulo 2\ :sup:`16`. A frame with a framing error is counted in
``FRAMING_ERRORS`` as well as in ``RX_PACKETS`` and one of the others.

6 Buffer-placement protocol
===========================

The queue state, the refill and commit pipeline and the completion order form
the tile's buffer-placement protocol with the virtqueue engine. The tile
caches up to four data buffers and two header buffers for each queue. A
buffer belongs to the tile from its refill until the completion that returns
it, or until a queue command or a core reset discards it. Commit alone moves
the heads.

6.1 Refill and the credit rule
------------------------------

One refill transfer names one queue and carries up to two buffers, A and B,
each with its kind (header or data), the cache slot and lap bit that the
engine assigns, its block address and ``blocks_m1``. A is written before B.
A refill writes only the slot it names and never touches the queue state, so
commit sees the new buffer through its lap bit. The refill transfer format is
given in the Zavijava-RXE Interface Specification, section 5.

The engine must keep to the following credit rule.

- At most four data buffers and two header buffers are outstanding for a
  queue. A buffer is outstanding from its refill until a completion reports
  it used, or until a queue command or a core reset discards it.
- Data slots are filled in the order 0, 1, 2, 3, 0 and onwards, and header
  slots in the order 0, 1, 0 and onwards.
- The lap bit is 1 on the first pass through the slots after a queue command
  and is inverted at every wrap to slot 0.
- A completion returns the header buffer in its header slot when the packet
  was split, and n data buffers from its first data slot on.

The engine's further rules around a queue command are given in section 6.3,
and the refill queues and the time a refill takes to reach its slot in
section 6.4.

6.2 Overrun detection
---------------------

A refill that breaks the credit rule is found only through the lap pattern,
at the next commit of that queue. A hole in the pattern, which is an available
position after an unavailable one, is a lap fault. Commit then disables the
queue, drops the packet and counts ``PROTOCOL_ERRORS`` for the packet's
device. Later packets of the queue are dropped as disabled until a queue
command enables it again, and every other queue keeps flowing. An overwrite
that leaves a legal pattern cannot be seen, and avoiding it is the engine's
obligation. The common patterns are shown below for a queue with ``hd`` = 0
and ``ld`` = 1.

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - Error
     - Effect on the slots
     - Outcome
   * - Fifth data buffer to a full queue
     - slot 0 takes lap 0 while slots 1 to 3 still hold lap 1
     - hole, detected
   * - A slot skipped
     - slots 0 and 2 hold lap 1, slot 1 still holds lap 0
     - hole, detected
   * - Third header buffer to a full queue
     - header slot 0 takes lap 0 while slot 1 holds lap 1
     - hole, detected
   * - Unconsumed buffer posted again with its own lap
     - slot 1 rewritten with lap 1
     - legal pattern, the first buffer is lost without a completion
   * - A and B of one transfer name the same slot
     - B replaces A
     - as the row above

A fault in a queue that receives no packet stays unseen until its next
packet.

6.3 Queue command
-----------------

A write to ``QUEUE_CMD`` names one queue and an enable bit. The command waits
until no refill of that queue is queued, so refills of other queues never
hold it back. It then asks for a bubble of its own and executes in the first
free select slot of its bank, which may be a bubble that a refill asked for.
It sets the queue state to ``hd`` = 0, ``ld`` = 1, ``hh`` = 0, ``lh`` = 1 and
the enable from the command, and writes lap 0 into the queue's six slots, so
every cached buffer of the queue is discarded without a completion. Because
the command writes all six slot memories of its bank, no refill of that bank
is written in the same cycle. With the enable bit set the command resets and
enables the queue, and with it clear it disables the queue. Packets committed
before the execution see the old state and packets committed after it see
the new one.

The write response is given once the command has executed and every packet
placed before the execution has had its completion handshake. Commit counts
the placed packets not yet completed and holds the response until those
counted at the execution have drained. An earlier response would let the
engine take back a buffer that a packet committed just before the command is
still writing. After the response no write beat or completion of the queue's
old buffers can follow, so the engine may take back every buffer that it had
posted to the queue and that no completion has returned. It then posts new
buffers from slot 0 with lap 1.

While a command is outstanding the engine must keep accepting completions,
because the response waits for them, and must send no refill for the
command's queue. A command whose response is lost to a control reset has
finished once the slave accepts its next access.

After a core reset every queue state word and every slot is zero, so every
queue is disabled, and each queue must be enabled by a queue command before
use.

6.4 Memory access and bubbles
-----------------------------

Each single-port macro serves at most one access a cycle, and no write may
meet a packet's read. The plan of access is as follows.

- The cache and queue-state memories are banked on ``queue[1:0]``, which
  spreads every device's queues over the four banks.
- Commit alone reads and writes the queue state, once each per packet, and
  reads the queue's six slots with it at t0+9. The state is written back
  through a coalescing write buffer, which drains the lowest entry of a bank
  in a cycle when that bank's state memory is not read. The last commit
  (t0+12) is looked up as an entry.
- A packet whose state hits the write buffer takes the entry at the lookup,
  in its select cycle. The hit leaves the state memory free, so the entry
  drains in that same cycle and is gone a cycle later.
- A packet whose queue is still between its read and its commit, one or two
  packets ahead, takes the forwarded state and slots instead of reading,
  which leaves that bank's cycle free.
- A refill waits in its bank's queue and is written in a cycle when no packet
  of that bank is at the select stage, whether the packet reads or takes a
  forwarded copy. This keeps the forwarding compare out of the merge and fit
  sums at t0+10.
- Table writes and queue commands always use a bubble. A key write is made
  in any cycle without a key read, and asks for a bubble when it meets one.

A packet reads its state at t0+9 and commits at t0+11. A refill written at
t0+10 to the packet's queue updates the packet's copy and is seen by it. A
refill written at t0+11 is not seen by the packet committing in that cycle,
but every later packet of the queue sees it, including one that takes the
forwarded state. A refill written between a packet's state read and its
commit is therefore one written at t0+10.

Each bank has two refill write ports toward the caches, one for the data
slots and one for the header slots, written in the same free cycle. One port
would not sustain split minimum-size frames into one bank at line rate,
which read the bank in 0.44 of the cycles and need 0.88 buffer writes a
cycle in the remaining 0.56. The refill queue of a bank holds four transfers.
A transfer's A is written before its B when both are of one kind, and a data
and a header buffer are written in the same cycle. ``rfl_ready`` is a
register computed from the queues after the cycle's changes, and it is high
in the next cycle only if every bank queue keeps room for the transfer that
may be taken in this cycle and one more (count + ready + 1 <= 4).

A bubble is an empty dispatch slot. The ingress counts owed bubbles, every
cycle without a dispatch pays one, and while bubbles are owed a dispatch that
would happen is held for a cycle, which pays one. A bubble reaches the key
memory at dispatch, the indirection memory seven cycles later and the cache
and queue-state memories nine cycles later, where the waiting write is
made. A request is registered in the requesting unit and again in the
ingress before it is owed. An owed bubble holds a dispatch one cycle later,
so that the ``rx_tready`` decision knows every bubble owed in the three
cycles that follow it (section 4.2). The free select slot therefore arrives
12 cycles after the bubble is owed and 14 cycles after commit decides to ask
for it. The ingress never owes more than 15 bubbles. A table write asks for
a bubble after three cycles of wait and again every 15 cycles until it is
made, because its bubble can come later than the 11 cycles of the bare path
when other units owe bubbles too. Commit and the refill unit count
their bubbles on the way down by free select slots (cycles with no packet at
the select stage), not by their own writes, so a bubble taken by another
writer is asked for again.

The write buffer is sized for one packet a cycle on distinct queues of one
bank, which adds an entry every cycle and leaves no free read cycle. A bank
asks for bubbles, one request a cycle, once its count of entries, the last
commit and the commit in progress exceeds 2 plus the bubbles already asked
for. The first request goes out with the second entry and its free slot
arrives 14 cycles later, when 15 entries are held, and a 16th is taken in
the cycle of the first drain because a drained entry is not reused in that
cycle. The write buffer needs 1 + 14 + 1 = 16 entries and holds 18. At
``LANES`` = 2 at most two dispatches come in any four cycles and the buffer
drains in the gaps, so the size matters at three and four lanes. Because
the count includes the last commit and the commit in progress, a burst of
minimum-size frames into one bank still asks for bubbles at two lanes: 72 in
a burst of 80 frames, which then start at 88.8% of the two-lane rate
(``+test=bank``). Traffic spread over the four banks, as in the start-rate
windows of section 12, asks for none.

A refill at the head of its bank queue waits 2 cycles before it asks for a
bubble, and asks when its bank holds more transfers than there are bubbles on
the way. It is written within 28 cycles of reaching the head: 2 cycles of
wait, 14 to the first free slot and 12 more when a queue command took that
slot, since the command's own bubble travels the same path. The bound holds
for each write. When a transfer carries two buffers of one kind, its B
reaches the head in the cycle after its A is written and waits afresh. Four transfers
do not cover a full bubble wait at the refill rate of a starved bank, about
14 transfers, so ``rfl_ready`` then goes low for every bank, which delays
refills but never loses one. At ``LANES`` = 2 a bank is free at least every
second cycle.

Bubble rules of the B1 stepping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A0 and B0 ask for bubbles by the rules above. The B1 stepping changes the
two requests below and nothing else: the write buffer keeps its 18 entries,
the refill queue its four transfers, and no register is added.

Commit counts a bank's entries exactly, as the late count with the entry
added and the entry drained in the cycle before. The need of a bank is that
count plus the last commit and the commit in progress, whether or not they
coalesce, and the bank asks for bubbles, one request a cycle, once its need
exceeds 3 plus the bubbles already asked for.

- At ``LANES`` = 2 no bank asks. At most two packets are selected in any four
  cycles, so each entry drains in the free select cycles that follow its
  insertion, and the entries held and the two commits on their way never
  exceed three. The A0 rule saw drained entries two cycles late and asked at
  three, so its need ran 3, 4, 3, 2 behind two back-to-back dispatches into
  one bank.
- At three and four lanes the sizing case is one packet a cycle on distinct
  queues of one bank, which adds an entry every cycle and drains none. The
  first request goes out with two entries held, the third being written by
  the last commit and the fourth committing. Its free slot arrives 14 cycles
  later, when 16 entries are held, and a 17th is taken in the cycle of the
  first drain because a drained entry is not reused in that cycle. The
  buffer needs 2 + 14 + 1 = 17 entries and holds 18. At three lanes it needs
  10. Traffic of other banks only adds drains, because a bank drains in
  every cycle in which another bank is read.

A refill at the head of its bank queue counts the cycles in which a packet of
its bank at the select stage holds it back, from the cycle after it was
pushed into an empty queue or after the transfer ahead of it was written. The
push cycle is no longer counted. The refill asks for a bubble once that wait
reaches 3 at ``LANES`` = 2, or 2 at three and four lanes, and its bank holds
more transfers than there are bubbles on the way.

- At ``LANES`` = 2 a bank is busy in at most two select cycles in a row, and a
  queue command that takes the next free slot of the bank makes a third. A
  refill is therefore written within four cycles of reaching the head and
  asks for a bubble only behind a queue command.
- At three and four lanes the bound is that of A0: 2 cycles of wait, 14 to
  the first free slot and 12 more when a queue command took that slot, so a
  refill is written within 28 cycles of reaching the head. A transfer pushed
  into an empty queue now waits as long as one that follows a written
  transfer, where A0 asked a cycle sooner.

Neither change delays a queue command or a table write. Both still ask for
bubbles of their own on the unchanged path, a command waits only for refills
of its own queue, which keep the bounds above, and every free select slot
counts down the bubbles of all three requesters as before.

6.5 Model checking
------------------

The protocol is model-checked in Murphi before ``rxe_commit`` and
``rxe_refill`` are written, at the smallest size at which requests collide.
The message model holds the engine and the tile's side of the protocol and
treats any message that a state does not expect as an error. The
commit-pipeline model steps the stages of section 6.4 cycle by cycle, with
only the stalls and bypasses given there. It holds the bubble rules of
commit and of the refill unit of A0 and of B1, one set a run, and dispatches
at most ``LANES`` packets in any four cycles. The models are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Model
     - Holds
     - Size
   * - Message
     - engine with a buffer pool as large as its credits, refill queue,
       slots, queue state, placed packets with their write beats,
       completions, queue command, one core reset
     - one queue, 2 data and 2 header slots, 4 placed packets
   * - Commit pipeline, coherence
     - state read, slot copy, commit, and the last commit, which writes the
       coalescing write buffer and answers a lookup ahead of it,
       forwarding at distances 1 and 2, refill queue, refills inside the
       window, queue commands
     - bank 0 with two tracked queues of 2 data slots, free traffic and
       gaps, no bubbles
   * - Commit pipeline, capacity
     - write-buffer counts with the RTL's late entry count, bubble requests
       of commit and the refill unit on the full bubble path, refill queue
     - packets of distinct bank-0 queues in every select slot that the
       lanes and the bubbles leave, gaps, refills of other queues
   * - Commit pipeline, command
     - one queue command into packets that hit the write buffer, its wait
       for refills of its queue and its own bubble
     - as for capacity, with refills of the command's queue before it
   * - Commit pipeline, burst
     - commit's bubble requests and the starts of the one-bank burst of
       ``+test=bank``
     - 80 back-to-back frames of distinct bank-0 queues at two lanes,
       no refills

Each start state, lane count and rule set is a run of its own. The runs are
made by ``make model`` outside continuous integration, and each fails if it
runs past five minutes. A run that must find an error passes only when that
assertion fires with its trace. The runs are listed below with the states
explored and their times on four threads.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 26 12 12

   * - Run
     - Rules
     - Lanes
     - Result
     - States
     - Time
   * - Message
     - either
     - any
     - no error
     - 982,502
     - 67 s
   * - Coherence
     - either
     - 4
     - no error
     - 1,522,304
     - 52 s
   * - Burst
     - A0
     - 2
     - 72 requests, 178 cycles
     - 197
     - 0 s
   * - Burst
     - B1
     - 2
     - no request, 157 cycles
     - 164
     - 0 s
   * - Capacity, commit never asks
     - A0
     - 2
     - fails as expected
     - 45
     - 0 s
   * - Capacity, refill never asks
     - A0
     - 2
     - fails as expected
     - 23
     - 0 s
   * - Capacity, neither asks
     - B1
     - 2
     - no error
     - 212
     - 0 s
   * - Capacity
     - A0
     - 2
     - no error
     - 544,766
     - 5 s
   * - Capacity
     - B1
     - 3
     - no error
     - 1,245,684
     - 11 s
   * - Capacity
     - A0
     - 3
     - no error
     - 3,782,621
     - 34 s
   * - Capacity
     - B1
     - 4
     - no error
     - 3,033,298
     - 28 s
   * - Capacity
     - A0
     - 4
     - no error
     - 7,728,838
     - 72 s
   * - Capacity, 16 entries
     - B1
     - 4
     - overflow, as expected
     - about 1 M
     - 7 s
   * - Command
     - B1
     - 2
     - no error
     - 25,817
     - 1 s
   * - Command
     - A0
     - 2
     - no error
     - 2,324,787
     - 27 s
   * - Command
     - B1
     - 3
     - no error
     - 2,486,935
     - 30 s
   * - Command
     - B1
     - 4
     - no error
     - 1,562,690
     - 12 s

The message model checks that a buffer is written only while a placed packet
owns it, that each packet is written to exactly the buffers posted at the
slots it consumed, and that completions keep commit order and name the oldest
posted buffers. It also checks that slots are consumed in order, that an
engine keeping the credit rule never overwrites an unconsumed buffer or
causes a lap fault, that no state stutters without progress, and that from
every state each command is answered and each placed packet completes.

The commit-pipeline model keeps one-bit versions of the state and the slots,
which is enough because every commit and every refill changes the version it
touches and the checks run in every cycle. It checks that the state and slot
copy at every commit equal their commit-order values, that every queue state
is in the last commit, the write buffer or the memory, that no single-port
memory sees two accesses in a cycle, that the write buffer never overflows
and that the late entry count always equals the entries held. It also holds
the owed bubbles to 15, the wait of a refill at the head of its queue to 28
cycles and the waits of a queue command to 20 cycles for refills and to 13
cycles from its request to its slot. The model steps the RTL's bubble path,
on which the free select slot comes 14 cycles after the decision to ask and
12 after the bubble is owed, and an entry drains from t0+13 on.

With A0's rules both units ask for bubbles in a one-bank stream at two
lanes. Commit asks with two entries held behind two back-to-back dispatches,
where its need runs 3, 4, 3, 2, and a refill pushed into an empty queue
asks after one blocked cycle. The burst run gives the figures of
``+test=bank``, 72 requests and 178 cycles from the first to the 80th start
with A0's rules and none and 157 cycles with B1's. With B1's rules neither
unit asks at two lanes. The write buffer needs 17 entries with B1's rules at
four lanes, 10 at three lanes and 2 at two lanes, and 16 with A0's rules at
four lanes. The refill bound of 28 cycles and the command's bound of 13
cycles are both reached at four lanes.

The models leave out the following.

- More than two tracked queues. Packets of queues that never repeat, in
  bank 0 and bank 1, stand for the rest, and banks 2 and 3 repeat bank 1.
- Header slots in the pipeline model, whose path is that of the data slots,
  and transfers of two buffers of one kind, which take two free cycles. A
  transfer of the pipeline model writes one slot.
- Write beats beyond one a buffer, device enables and the split arithmetic,
  so a packet simply asks for some number of buffers. Every commit changes
  its queue state, so packets dropped without a change are left out.
- Key and table bubbles, so the queue-select unit's requests are not in the
  owed count.
- Bubble requests of banks other than bank 0, whose packets come only in the
  coherence start state.
- The registered probe of the refill queues, so a queue command leaves its
  wait for refills a cycle or two sooner than in the RTL.
- Gaps in the command start state at four lanes, which only bring the
  command and the refills their free slots sooner, and A0's rules in the
  command start state at three and four lanes, which do not finish within
  five minutes.
- Coherence at two and three lanes, whose patterns its free traffic at four
  lanes holds.
- More than one queue command a run in the command start state, and more
  than one core reset a run in the message model, so that liveness is not
  met by resetting.

What the models found, and the decisions of sections 6.3 and 6.4 that
followed, are rows DR19 to DR24 and B1-2 and B1-3 of the Zavijava-RXE
Design Review.

7 Memories
==========

Every memory sits behind a wrapper and is read with its data on the output
in the cycle after the read only. The tile's own macros come from a generator
script in the repository, in the kit's memory style, with LEF, a typical
Liberty view and a behavioural model. The kit's ``fakeram7_256x32`` gets a
model of its own, because its shipped model ORs each write into the word.
Memory contents are not reset, so the owning unit zeroes its memories after a
core reset. Memory timing and area are typical-only estimates and are marked
so wherever they are used. The memories are listed below.

.. list-table::
   :header-rows: 1
   :widths: 15 6 10 16 6 31 8 8

   * - Use
     - Count
     - Words x bits
     - Macro
     - Ports
     - Organisation
     - um2 each
     - mW for IR
   * - Toeplitz keys
     - 7
     - 32 x 46
     - ``rxe_sp_32x46``
     - 1RW
     - one row a device, 322 bits holding the 320-bit key with K[0] in the
       top byte
     - 67.5
     - 0.6
   * - Indirection
     - 4
     - 256 x 64
     - ``rxe_sp_256x64``
     - 1RW
     - bank ``device[4:3]``, word {``device[2:0]``, ``hash[6:2]``}, four
       16-bit entries a word with entry ``hash[1:0]`` in bits 16e+9 to 16e
     - 705.1
     - 1.5
   * - Data-buffer cache
     - 16
     - 256 x 64
     - ``rxe_sp_256x64``
     - 1RW
     - one macro a slot (0 to 3) and bank ``queue[1:0]``, word
       ``queue[9:2]``, lap, address and ``blocks_m1`` in 55 bits
     - 705.1
     - 1.5
   * - Header-buffer cache
     - 8
     - 256 x 64
     - ``rxe_sp_256x64``
     - 1RW
     - one macro a slot (0 and 1) and bank, organised as the data cache
     - 705.1
     - 1.5
   * - Queue state
     - 4
     - 256 x 32
     - ``fakeram7_256x32``
     - 1RW
     - bank ``queue[1:0]``, word ``queue[9:2]``, heads, laps and enable in 6
       bits
     - 351.1
     - 0.6
   * - Payload staging
     - 8
     - 128 x 64
     - ``rxe_tp_128x64``
     - 1R1W
     - eight side by side make one 512-bit beat, one word unused
     - 470.1
     - 1.5

The 47 macros cover 25,381 um2 and draw 60.6 mW by the figures for IR drop.
A two-port macro may not read the word that it writes in the same cycle. The
instances are named ``u_key_ram_N``, ``u_table_ram_B``, ``u_data_ram_B_S``,
``u_header_ram_B_S``, ``u_state_ram_B`` and ``u_stage_ram_N``, so that the
floorplan finds them by pattern.

8 Floorplan
===========

8.1 Outline
-----------

Utilization is standard cells (taps included, fill and decap excluded) plus
macros over the core area on the routed database. The target is 62% within
one point, with a height of 1.2 times the width. Clock tree, hold buffers and
repair add cells after placement, so the core is sized from the placed scan
netlist as shown below.

   core area = (1.15 x placed scan-cell area + macro area) / 0.62

The first estimate took about 13,500 um2 of cells and the 25,381 um2 of
macros, which gave 65,977 um2 and a core of about 235 x 282 um.

The RTL is frozen at the state of run R10. Its synthesized netlist has
101,772 cells of 16,852.7 um2, which become 18,940.9 um2 with the scan
flops, and the generated macro views cover 25,875.0 um2. The outline that
the formula gives on it is fixed as shown below. Rows and the placement grid
round the core up from 76,866.1 um2.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Core
     - 253.098
     - 304.560
     - 77,083.5
   * - Die, with a 2.16 um margin
     - 257.418
     - 308.880
     - 79,511.3

Routed, this outline is 62.77% utilized with an aspect of 1.203 (run R10).
After the freeze an RTL change needs a reason from a report, a review or a
failing test.

8.2 Regions
-----------

The floorplan follows the data flow from west to east and from north to
south.

- The 28 cache and queue-state memories stand in three rows in the northern
  half of the core, each row at most 209 um wide and pushed against the west
  edge, with their pin edges facing shared channels. The commit and refill
  logic sits in the channels and south of the rows.
- The refill and completion pins stand on the north edge east of the
  queue-state column, over free rows, and the registers that take the
  ``rfl_`` and ``cpl_ready`` inputs are placed under them. The 400 ps port
  budget then covers only the wire to the edge, and the register's cycle
  covers the wire to the commit logic. Over the memory rows, buffers
  could stand only in the channels, and the inputs missed by up to 220 ps
  at placement.
- A strip of at least 20 um along the east edge beside the cache rows is kept
  for logic.
- The staging memories form one row along the south edge, written from the
  west by the ingress and read from the east by the packers.
- The key and indirection memories sit west of the core's centre, between
  the parse lanes and the commit logic.
- The ingress and the parse lanes fill the west-centre band next to the
  ``rx_`` pins, with a placement region for each lane. The packers and the
  write scheduler fill the east band next to the write-port pins.
- The AXI4-Lite slave, the reset synchronizers and the clock entry sit in
  the southwest corner.

With the generated views the 28 cache and queue-state macros are 435 um
wide in all, 547 um with their halos, which is 182 um a row. Three rows are
138 um tall with halos, within the 141 um of the northern half.

Macros get a halo of at least 2 um and sit on the placement grid, flush with
the core edge or with a channel of at least 10 um beside them.

8.3 Pins
--------

Ports are grouped by interface, each with its own prefix, and the pins of an
interface share one edge. Signals use M1 to M7, with pins on M4 and M6 on the
east and west edges and on M5 on the north and south edges. The pins are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 10 34 14 14

   * - Interface
     - Pins
     - Edge
     - Layers
     - Pins per um
   * - ``rx_`` ingress
     - 600
     - west, above the southern 60 um
     - M4, M6
     - 2.7
   * - ``csr_`` AXI4-Lite
     - 114
     - west, southern 60 um
     - M4, M6
     - 1.9
   * - ``wr0_`` write port 0
     - 620
     - east, middle third
     - M4, M6
     - 6.6
   * - ``wr1_`` write port 1
     - 620
     - east, southern third
     - M4, M6
     - 6.6
   * - ``rfl_`` refill and ``cpl_`` completion
     - 196
     - north, east of the queue-state column
     - M5
     - 3.8
   * - clocks and resets
     - 4
     - south, within 40 um of the southwest corner
     - M5
     -
   * - ``scan_``
     - 33
     - south, beside the clocks
     - M5
     -

The densest edge is the east one, at 6.6 pins per um. M4 has 20.8 tracks per
um and M6 15.6, so pins on every third track of both layers give 12.1 pins
per um.

9 Clock tree
============

The clock enters at the southwest corner, while the caches and the write
ports lie up to 517 um of wire away at the northeast corner. A buffered trunk
on M6 and M7 runs about 260 um from the entry to the core's centre and feeds
a balanced tree to the four quadrants, below which the tree builder places
leaf clusters. The memory clock pins hang on the register tree, with no tree
of their own. Clock nets use double width and spacing, and their transition
is limited to 80 ps. The targets are shown below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - ``clk``
     - ``ctl_clk``
   * - Mean insertion, slow corner
     - at most 380 ps
     - 450 ps within 30 ps
   * - Skew over all registers and memory clock pins, every corner
     - 60 ps
     - 60 ps

The control clock has a small tree of its own, padded to its insertion
target. Clock buffers may be SLVT and count in the SLVT share.

10 Power grid
=============

The supplies are ``VDD`` and ``VSS``. Rails run on M1 and M2, straps on M5 and
M6 over the core and the macros, and straps on M7, M8 and M9 carry the supply
from the chip's bumps. M8 and M9 carry no signals, so they hold a dense mesh
of 1.6 um straps, seven of each rail in every bump pitch.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 46

   * - Layer
     - Width (um)
     - Pitch, each rail (um)
     - Direction and connection
   * - M1, M2
     - 0.018
     - 0.540
     - rails along the rows, joined to M5
   * - M5
     - 0.120
     - 5.40
     - vertical, down to the memories' M4 pins
   * - M6
     - 0.288
     - 5.40
     - horizontal
   * - M7
     - 0.544
     - 11.20
     - vertical, V6 cuts on 0.078 um
   * - M8
     - 1.6
     - 5.714
     - horizontal, V8 cuts on 0.114 um to M9
   * - M9
     - 1.6
     - 5.714
     - vertical, under the pads

The bumps of each rail stand on a 40 um square pitch, and the VSS array is
offset from the VDD array by half a pitch in x and in y. Each bump lands on a
16 um pad on the Pad layer, which is the rail's pin there. M9 may be at most
2 um wide, so a pad stands on the three M9 straps of its rail that run under
it, through V9 arrays of 40 nm cuts on a 0.2 um pitch. The strap pitch is the
bump pitch divided by seven, an odd number, so that a strap of each rail runs
through the centre of each of its pads.

The lattice of both arrays, at half the bump pitch, is centred on the core
and reaches as near its edges as the die allows. A pad's centre stands at
least 5.84 um inside the core, where the pad's edge meets the die's. Twelve
half pitches (240 um) fit across the core's 253.098 um and fourteen (280 um)
along its 304.560 um, so the lattice starts 6.549 um and 12.280 um inside the
core's southwest corner. The arrays are shown below, in die coordinates.

.. list-table::
   :header-rows: 1
   :widths: 10 14 20 20 36

   * - Rail
     - Pads
     - Columns x (um)
     - Rows y (um)
     - Outermost pads inside the core edge (um)
   * - VDD
     - 56, 7 x 8
     - 8.709 + 40 k
     - 14.440 + 40 k
     - 6.55 west and east, 12.28 south and north
   * - VSS
     - 42, 6 x 7
     - 28.709 + 40 k
     - 34.440 + 40 k
     - 26.55 west and east, 32.28 south and north

With the VSS array offset by half a pitch, one rail's outermost pads always
stand half a pitch further in than the other's, and only the VDD array lies
within half a pitch of every core edge. The M8 and M9 mesh carries the edge
strips beyond the last VSS pads.

Sign-off feeds each rail at nine points on each of its pads, on the Pad
layer. The static drop limit is 3% of the supply on each rail, which is
21 mV at the 0.7 V of the typical corner, where sign-off judges it. The tile
is one level, so the whole of that limit belongs to it. In the sign-off's
workload run of R12 the tile draws 160.3 mW, 90.1 mW of it in the macros,
which is 229 mA a rail and 2.1 W/mm2 over the core. Its drop is 0.98% on
``VDD`` and 1.16% on ``VSS``, worst below the north bump rows and in the
top row of cells at the north edge (whole sign-off of R12 by ``make
signoff``).

11 Scan
=======

Flops are replaced by scan flops after the floorplan and are stitched by
placement into 16 chains, whose lengths differ by at most 5% of the longest.
Shift runs at 100 MHz. Chains start and end at the scan ports in the
southwest corner. A chain that passes between ``ctl_clk`` and ``clk`` flops
does so through a lockup latch, and no chain ends on the first stage of a
synchronizer. ``scan_en`` is buffered as a tree. The scan ports exist in the
RTL with ``scan_out`` tied low and are rewired by the scan stage.

12 Verification
===============

The specification and a SystemVerilog reference model come before the RTL.
The self-checking testbench ``rxe_tb`` is written from this specification and
the Zavijava-RXE Interface Specification, independently of the RTL. It
asserts the 18-cycle header limit on every packet in every run, and the
packets that still exceed it are described in section 4.2.
Its run ``+test=workload`` measures throughput and gives the activity for
power. Both figures count only packets placed without a drop, with refills
running, and each is 100 when the tile meets its bound exactly. They are
defined below.

.. list-table::
   :header-rows: 1
   :widths: 18 44 26 12

   * - Figure
     - Traffic, write ports always ready
     - Value
     - Required
   * - ``beat_rate_pct``
     - back-to-back packets of 256 to 1,518 bytes of every header kind, split
       and unsplit
     - ingress beats accepted in 100 cycles
     - 100
   * - ``start_rate_pct``
     - back-to-back minimum-size frames (64 bytes, or the length of the
       headers when that is longer) of every kind (UDP and TCP, IPv4 and
       IPv6, with and without VLAN), then the same frames unsplit, then TCP
       frames of every kind alone, each stream over queues of all four banks
     - 100 x max(N x 4 / ``LANES``, W / 2) / C, for N packets with W write
       beats in C cycles, the lowest of the three windows
     - 100

A window of ``start_rate_pct`` starts at the beat that completes the header
window of the 17th frame of its stream, so the pipeline is full, and ends at
the same beat of a later frame of the same kind, a whole number of rounds
through the stream's kinds on. N and W count the frames from the first to the
last, which is left out, and C is the cycles between the two beats. The ends
are of one kind because in these streams a one-beat header window waits a cycle
longer for its lane than a two-beat one, so ends of different kinds would add a
cycle to C in which no start was lost.

The testbench runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - Purpose
   * - ``+test=workload``
     - sustained traffic of every kind with refills running, throughput
       figures and power activity
   * - ``+test=burst``
     - bursts of minimum-size frames of every kind and of unsplit 1,518-byte
       frames against the 18-cycle limit
   * - ``+test=bank``
     - minimum-size traffic of one device whose queues share a bank, with no
       drops, ending with the capacity case: 40 stocked queues of bank 0 and
       two rounds of one frame a queue in one burst
   * - ``+test=refill``
     - every refill transfer form, and refills racing a packet's commit
   * - ``+test=overrun``
     - credit-rule breaches on one queue while others flow
   * - ``+test=rewrite``
     - key, table and device settings rewritten under traffic of that
       device, and queue commands
   * - ``+test=framing``
     - long, short, holed, padded and zero-length frames
   * - ``+test=parse``
     - malformed headers, extension headers, ``_EX`` substitutions and hash
       types against the reference model
   * - ``+test=backpressure``
     - long stalls on both write ports and on the completion port
   * - ``+test=core_reset``
     - core reset in mid-traffic and an access in the first cycle after it
   * - ``+test=ctl_reset``
     - control reset in mid-traffic and an access in the first cycle after it
   * - ``+test=csr``
     - every kind of register, byte strobes and addresses outside the map
   * - ``+test=ctl_withdraw``
     - a register write, a ``QUEUE_CMD`` write, a ``SCRATCH`` access and a
       read, each withdrawn by the reset master before its handshake at four
       phases of the ``ctl_rst_n`` fall, none taking effect or answered
   * - ``+test=split_rate``
     - 1,000 back-to-back 256-byte split frames of every kind over 256
       queues, 100 beats accepted in every window of 100 cycles
   * - ``+test=pause_last``
     - a 187-byte frame taking the last place in flight, its last beat
       offered after a pause and accepted in the first cycle it is offered

The last three runs pass on C0 and fail on the RTL of A0, B0 and B1, whose
errata are given in the Zavijava-RXE Integration Notes, section 12.

Sign-off uses the installed sign-off command with the locked limits of the
tile. The B0 ECO is a script on the routed A0 database with its own
configuration, which includes the same limits and adds the frozen items and
the ECO figures.

13 References
=============

.. [VIRTIO] Virtual I/O Device (VIRTIO) Version 1.2, chapter Device Types,
   section Network Device, Device Operation, with Processing of Incoming
   Packets (Hash calculation for incoming packets, Supported/enabled hash
   types, Hash reporting for incoming packets), Setting Up Receive Buffers,
   and Control Virtqueue (Receive-side scaling).

.. [RSSHASH] Microsoft Windows driver documentation, RSS Hashing Functions.

.. [RFC6275] Mobility Support in IPv6, sections 6.3 (Home Address Option)
   and 6.4 (Type 2 Routing Header).

.. [RFC8200] Internet Protocol, Version 6 (IPv6) Specification, section 4
   (IPv6 Extension Headers).
