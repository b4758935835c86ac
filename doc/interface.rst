..
   ------------------------------------------------------------------
   interface.rst    ports, registers and formats of the rxe tile
   ------------------------------------------------------------------

====================================
Zavijava-RXE Interface Specification
====================================

1 Conventions
=============

The tile ``rxe`` has seven interfaces: the ingress stream, two write ports,
refill, completion, an AXI4-Lite slave and scan. The behaviour behind them is
given in the Zavijava-RXE Specification, and this document gives what is seen
at the pins.

Every port except the AXI4-Lite slave is on ``clk``. Every output is driven
from a register and every input goes to a register first, so no output
depends combinationally on an input. Byte i of a bus is bits 8i+7 to 8i, with
byte 0 the lowest.

The valid/ready ports follow the AXI4-Stream handshake. A transfer takes
place at a rising edge of the clock at which both valid and ready are high.
An output valid never waits for its ready, and once raised it stays high with
its payload unchanged until the transfer. A core reset is the only exception
(section 9.2). The tile expects the same of the sources of its inputs. The
payload of an output is defined only while its valid is high.

2 Ports
=======

The ports are listed below. The names and widths are those of the RTL top.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.35 GHz
   * - ``ctl_clk``
     - in
     - 1
     -
     - control clock, ``clk`` divided by two, rising edges within 15 ps of
       every second rising edge of ``clk`` at the pins
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, may be asserted asynchronously
   * - ``ctl_rst_n``
     - in
     - 1
     - ``ctl_clk``
     - control reset, active low, may be asserted asynchronously
   * - ``rx_tvalid``
     - in
     - 1
     - ``clk``
     - ingress beat valid
   * - ``rx_tready``
     - out
     - 1
     - ``clk``
     - ingress beat accepted
   * - ``rx_tdata``
     - in
     - 512
     - ``clk``
     - frame bytes of the beat, the lowest first
   * - ``rx_tkeep``
     - in
     - 64
     - ``clk``
     - byte qualifiers, bit i for byte i
   * - ``rx_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a frame
   * - ``rx_tuser``
     - in
     - 21
     - ``clk``
     - [4:0] device, [20:5] length in bytes, read on a frame's first beat
       only
   * - ``wr0_valid``
     - out
     - 1
     - ``clk``
     - write beat valid
   * - ``wr0_ready``
     - in
     - 1
     - ``clk``
     - write beat accepted
   * - ``wr0_addr``
     - out
     - 42
     - ``clk``
     - guest address bits 47:6 of the 64-byte block
   * - ``wr0_data``
     - out
     - 512
     - ``clk``
     - byte i of the block
   * - ``wr0_strb``
     - out
     - 64
     - ``clk``
     - byte enables, bit i for byte i
   * - ``wr1_valid``, ``wr1_ready``, ``wr1_addr``, ``wr1_data``,
       ``wr1_strb``
     - as ``wr0_``
     - as ``wr0_``
     - ``clk``
     - write port 1, alike to write port 0
   * - ``rfl_valid``
     - in
     - 1
     - ``clk``
     - refill valid
   * - ``rfl_ready``
     - out
     - 1
     - ``clk``
     - refill accepted
   * - ``rfl_data``
     - in
     - 128
     - ``clk``
     - one refill transfer (section 5)
   * - ``cpl_valid``
     - out
     - 1
     - ``clk``
     - completion valid
   * - ``cpl_ready``
     - in
     - 1
     - ``clk``
     - completion accepted
   * - ``cpl_data``
     - out
     - 64
     - ``clk``
     - one completion (section 6)
   * - ``csr_awvalid``, ``csr_awready``, ``csr_awaddr``
     - in, out, in
     - 1, 1, 16
     - ``ctl_clk``
     - AXI4-Lite write address channel, byte address
   * - ``csr_wvalid``, ``csr_wready``, ``csr_wdata``, ``csr_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``ctl_clk``
     - AXI4-Lite write data channel
   * - ``csr_bvalid``, ``csr_bready``, ``csr_bresp``
     - out, in, out
     - 1, 1, 2
     - ``ctl_clk``
     - AXI4-Lite write response channel
   * - ``csr_arvalid``, ``csr_arready``, ``csr_araddr``
     - in, out, in
     - 1, 1, 16
     - ``ctl_clk``
     - AXI4-Lite read address channel, byte address
   * - ``csr_rvalid``, ``csr_rready``, ``csr_rdata``, ``csr_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``ctl_clk``
     - AXI4-Lite read data channel
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, low in functional use
   * - ``scan_in``
     - in
     - 16
     - both
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - both
     - scan chain outputs, low in the RTL until the scan stage connects the
       chains

3 Ingress stream
================

Frames arrive as beats of 64 bytes. A frame starts with the first beat
accepted after reset or after a ``tlast`` beat, and the ``tuser`` of that
beat gives its device and its length L. The length is binding. The frame
rules, which cover bytes beyond L, zero fill, padding of short frames and
framing errors, are given in the Zavijava-RXE Specification, section 5.1.

``rx_tready`` can fall in any cycle. It is low while the core is in reset or
initialising, while staging is full, on a first beat that admission control
holds, in the cycle after a ``tlast`` that comes early and while that frame
is padded. It is also low for a beat that may complete a header window when
the window could not be dispatched by the second cycle after its
acceptance, because of a busy lane, an owed bubble or a window ahead of it.
A first beat that the port has not yet presented counts as such a beat.
Any beat can still be held in the first two cycles after a
window-completing beat is accepted, while that window waits in the
two-entry skid buffer for its dispatch and both entries are full.

4 Write ports
=============

4.1 Beats
---------

Each beat writes part of one 64-byte block of guest memory. The address is
the buffer's block address plus the block's index within the buffer, and the
strobe is set for exactly the bytes written. The contents of the header buffer
and the data buffers are given in the Zavijava-RXE Specification, section
5.7. The rules for beats are as follows.

- Every beat lies inside its buffer, and no beat has an empty strobe.
- Within a buffer the bytes are written from the buffer's byte 0 without a
  gap, so only the last beat of a buffer's share can be partial. Bytes past
  the end of the packet's data in that buffer are not written.
- No byte is written twice by one packet.
- A split packet writes its header buffer from the header packer and its
  data buffers from the data packer. An unsplit packet writes its data
  buffers alone.

The beats of an example are shown below. A TCP over IPv4 frame with L = 200
and S = 54 is split into a header buffer of 128 bytes at block address H
and a data buffer of 2,048 bytes at block address A.

.. list-table::
   :header-rows: 1
   :widths: 18 18 24 40

   * - Stream
     - Address
     - Strobe
     - Bytes
   * - header
     - H
     - all 64 bytes
     - virtio-net header, frame bytes 0 to 43
   * - header
     - H + 1
     - bytes 0 to 9
     - frame bytes 44 to 53
   * - data
     - A
     - all 64 bytes
     - frame bytes 54 to 117
   * - data
     - A + 1
     - all 64 bytes
     - frame bytes 118 to 181
   * - data
     - A + 2
     - bytes 0 to 17
     - frame bytes 182 to 199

The completion reports num_buffers 2, one data buffer and S = 54.

4.2 Order
---------

Either port may carry any beat. The header packer and the data packer each
give one stream of beats, in commit order. On each port the beats of one
stream appear in stream order. The order across the two ports is free, so a
beat of a later packet may be accepted before the last beat of an earlier one
on the other port. Because no byte is written twice, the order does not
change the memory contents.

4.3 Latency and throughput
--------------------------

With both write ports always ready, the first header beat of a split packet,
or the first data beat of an unsplit one, is valid on a write port no more
than 18 cycles after the cycle in which the beat that completes its header
window was accepted. The header window is complete with beat 1 of the frame,
with beat 0 when L is 64 or less, or with the last beat when ``tlast`` comes
before that. The testbench asserts this on every packet.

With both write ports always ready and buffers posted, the ingress accepts
one beat a cycle for frames of 256 bytes or more, and ``LANES``/4 frame starts
a cycle for minimum-size frames, except where the frames' write beats exceed
two a cycle. Admission control then holds frame starts to the write ports'
rate. The figures that measure this are defined in the Zavijava-RXE
Specification, section 12.

5 Refill
========

5.1 Format
----------

One refill transfer names one queue and carries up to two buffers, A and B.
The fields of ``rfl_data`` are shown below.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - queue
     - queue number, 0 to 1,023
   * - 10
     - A valid
     - buffer A is present
   * - 11
     - A kind
     - 0 data buffer, 1 header buffer
   * - 13:12
     - A slot
     - cache slot, 0 to 3 for data, bit 12 alone for a header buffer
   * - 14
     - A lap
     - lap bit assigned by the engine
   * - 56:15
     - A block address
     - guest address bits 47:6
   * - 68:57
     - A blocks_m1
     - buffer length in 64-byte blocks, less one
   * - 69
     - B valid
     - buffer B is present
   * - 70
     - B kind
     - as A
   * - 72:71
     - B slot
     - as A
   * - 73
     - B lap
     - as A
   * - 115:74
     - B block address
     - as A
   * - 127:116
     - B blocks_m1
     - as A

5.2 Rules
---------

A refill writes only the slot that it names, with its lap bit, address and
length, and never changes the queue state. A is written before B. A buffer
whose valid bit is clear is ignored, and a transfer with both valid bits
clear is accepted and does nothing. The engine's credit rule and the lap
order are given in the Zavijava-RXE Specification, section 6.1, and the
overruns that are detected in section 6.2.

``rfl_ready`` depends only on room in the tile's refill queues, one for each
bank, by the rule of the Zavijava-RXE Specification, section 6.4. It never
depends on the state of one queue or on a queue command. It is low while the
core is in reset or initialising.

Refills take effect in the order in which they were accepted. A refill is
seen by every packet of its queue whose first beat is accepted more than
256 cycles after the refill was accepted. For a packet of that queue already in
flight when the refill is accepted, whether it sees the refill is free. A
refilled buffer is used by at most one packet, and it is lost only through a
breach of the credit rule, a queue command or a core reset.

6 Completion
============

One completion is sent for each placed packet, once every write beat of that
packet has been accepted on either port. Completions leave in commit order,
which is the order in which the frames arrived, among placed packets. A
dropped packet gets none. The ``PLACED`` counter of the device counts at the
completion handshake. A stalled ``cpl_ready`` holds completions back without
losing any. The completion port holds two completions ahead of their
handshakes, and a dropped frame behind them retires once they have entered
it. The ingress holds new frames once ``PACKETS_MAX`` frames are in flight,
each placed frame until its completion handshake (Specification, section
4.3).

The fields of ``cpl_data`` are shown below.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - queue
     - queue that took the packet
   * - 14:10
     - device
     - device from ``tuser``
   * - 30:15
     - length
     - L from ``tuser``
   * - 33:31
     - num_buffers
     - as written in the virtio-net header, 1 to 5
   * - 34
     - split
     - 1 when a header buffer was used
   * - 35
     - header slot
     - header head ``hh`` before the commit when split, else 0
   * - 37:36
     - first data slot
     - data head ``hd`` before the commit, also given when n is 0
   * - 40:38
     - data buffers
     - n, the data buffers used, 0 to 4
   * - 48:41
     - split offset
     - S, or 0 when not split
   * - 63:49
     - reserved
     - 0

7 AXI4-Lite slave
=================

The slave follows the AXI4-Lite protocol with 32-bit data and 16-bit byte
addresses. Address bits 1:0 are ignored. The rules are as follows.

- It handles one access at a time. A new address is accepted only after the
  response of the previous access has been transferred.
- ``csr_awready`` and ``csr_wready`` rise together, once ``csr_awvalid`` and
  ``csr_wvalid`` are both high, so the address and the data may arrive in
  either order. AXI4-Lite allows a slave to wait for both, and a master must
  not wait for ``csr_awready`` before it asserts ``csr_wvalid``.
- The slave chooses the next access one edge ahead of its handshake, and a
  write offered at that edge goes before a read.
- The response of a write is given after the write has taken effect, in the
  core domain for a core-domain register.
- Responses are OKAY (0b00) or SLVERR (0b10). Read data is 0 with SLVERR.
- Byte strobes are honoured on ``SCRATCH``, ``DEV_CFG`` and the staged key
  and table words, where a byte whose strobe is clear keeps its value. A
  write to key word 9, to table half 1 or to ``QUEUE_CMD`` takes the whole
  data word whatever its strobes.
- A write to a read-only register is ignored with OKAY. A read of a
  write-only register returns 0 with OKAY. An access to an address outside
  the map ends with SLVERR, and such a write changes nothing.
- Control-domain registers (``ID``, ``STATUS``, ``SCRATCH``) answer at any
  time, core reset included, except after a control reset, while the
  bridge's core side finishes a pending access (section 9.3). A
  core-domain access waits while ``STATUS`` reads 0 (section 9.2).

The number of cycles from address to response is not specified, and the
testbench must not rely on it.

8 Registers
===========

8.1 Map
-------

The register map is shown below. Addresses are byte addresses, d is a device
(0 to 31), c a counter index, w a key word, g a table group and h its half.

.. list-table::
   :header-rows: 1
   :widths: 22 16 8 14 8 32

   * - Address
     - Name
     - Access
     - Reset
     - Domain
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - section 8.2
     - control
     - identity, 0x52584512 at the default of two lanes
   * - 0x0004
     - ``STATUS``
     - RO
     - 0
     - control
     - [0] core ready
   * - 0x0008
     - ``SCRATCH``
     - RW
     - 0
     - control
     - 32 bits for software
   * - 0x000C
     - ``QUEUE_CMD``
     - WO
     -
     - core
     - queue command, reads 0
   * - 0x0100 + 4d
     - ``DEV_CFG[d]``
     - RW
     - 0
     - core
     - device settings
   * - 0x0400 + 32d + 4c
     - counter c of device d
     - RO
     - 0
     - core
     - c 0 to 5 as below, c 6 and 7 read 0
   * - 0x1000 + 64d + 4w
     - ``KEY[d]`` word w
     - WO
     -
     - core
     - w 0 to 9, reads 0
   * - 0x2000 + 256d + 8g + 4h
     - ``TABLE[d]`` group g, half h
     - WO
     -
     - core
     - g 0 to 31, h 0 or 1, reads 0

Every other address is outside the map, including 0x0010 to 0x00FF, 0x0180
to 0x03FF, 0x0800 to 0x0FFF, key words 10 to 15 of each device, 0x1800 to
0x1FFF and 0x4000 and above. Unused bits of a mapped register read 0 and are
ignored on writes. The reset values of the control-domain registers apply
after a control reset and those of the core-domain registers after a core
reset.

8.2 Identity and status
-----------------------

The fields of ``ID`` and ``STATUS`` are shown below.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Register
     - Bits
     - Field
   * - ``ID``
     - 31:8
     - 0x525845, the letters RXE
   * -
     - 7:4
     - version, 1
   * -
     - 3:0
     - ``LANES``
   * - ``STATUS``
     - 0
     - core ready, 1 once the core domain is out of reset and has
       initialised its memories

8.3 Queue command
-----------------

A write to ``QUEUE_CMD`` resets one queue and sets its enable. Its execution,
the time of its write response and the virtqueue engine's rules while it is
outstanding are specified in the Zavijava-RXE Specification, section 6.3.
The fields are shown below.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - queue
     - queue number
   * - 16
     - enable
     - 1 resets and enables the queue, 0 disables it, and both discard its
       cached buffers

8.4 Device settings
-------------------

The fields of ``DEV_CFG[d]`` are shown below. All of them reset to 0, so every
device is disabled after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 8:0
     - hash types
     - enable mask, bit 0 IPv4 to bit 8 UDPv6_EX
   * - 9
     - report enable
     - write the hash value and report into the virtio-net header
   * - 10
     - split enable
     - split packets with a transport header
   * - 15
     - enable
     - device enabled, else its packets are dropped
   * - 25:16
     - unclassified queue
     - queue for packets of report type none

8.5 Counters
------------

The counter indices and widths are shown below. Their meaning is given in
the Zavijava-RXE Specification, section 5.9. Every counter wraps at its
width, is zeroed by a core reset and is not cleared by a read. The bits of a
16-bit counter above bit 15 read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 25 40 25

   * - c
     - Offset in the device's block
     - Counter
     - Width in bits
   * - 0
     - 0x00
     - ``RX_PACKETS``
     - 32
   * - 1
     - 0x04
     - ``PLACED``
     - 32
   * - 2
     - 0x08
     - ``DROP_DISABLED``
     - 16
   * - 3
     - 0x0C
     - ``DROP_NO_BUFFER``
     - 16
   * - 4
     - 0x10
     - ``FRAMING_ERRORS``
     - 16
   * - 5
     - 0x14
     - ``PROTOCOL_ERRORS``
     - 16

A read samples the counter once in the core domain, in a cycle in which no
carry of that counter index is in progress. Such a cycle comes within
33 cycles of ``clk``, so a counter read can wait that much longer than a
read of another core-domain register.

8.6 Keys and tables
-------------------

Key word w of a device holds key bytes K[4w] in bits 31:24, K[4w+1] in 23:16,
K[4w+2] in 15:8 and K[4w+3] in 7:0. Words 0 to 8 are held in one staging
buffer shared by all devices, whatever device the address names. A write to
word 9 of device d writes the staged words 0 to 8 and word 9 together as
device d's key.

Table half 0 of group g holds entry 4g in bits 9:0 and entry 4g+1 in bits
25:16, and is held in one holding register shared by all devices. Half 1
holds entries 4g+2 and 4g+3 in the same bits, and a write to it writes the
four entries of group g of device d together, with d and g taken from the
address of half 1.

The staging buffer and the holding register are not defined after a reset of
either domain, so software writes a key or a group whole.

9 Reset behaviour
=================

9.1 Reset pins
--------------

Each reset pin must be held low for at least four cycles of its own clock,
with that clock running. A domain enters reset three to four of its cycles
after its pin falls and leaves it three to four cycles after the pin rises,
because every unit acts on a registered copy of the synchronized reset. The
core domain's ports close a cycle earlier, two to three cycles after
``rst_n`` falls, when ``rx_tready``, ``rfl_ready``, ``wr0_valid``,
``wr1_valid`` and ``cpl_valid`` go low. Transfers accepted in the cycles
before that are treated like any other transfer in flight.

9.2 Core reset
--------------

The ports behave as shown below while the core domain is in reset and until
``STATUS`` reads 1, which is at most 300 cycles of ``clk`` after ``rst_n``
rises.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Port
     - Behaviour
   * - ``rx_``
     - ``rx_tready`` low. A frame partly accepted before the reset is lost,
       and the first beat accepted afterwards starts a new frame, so the
       source must restart at a frame boundary.
   * - ``wr0_``, ``wr1_``
     - valid low. A beat that was valid falls without a transfer, and beats
       not yet sent are lost.
   * - ``rfl_``
     - ``rfl_ready`` low. Refills accepted before the reset are lost with the
       cached buffers.
   * - ``cpl_``
     - ``cpl_valid`` low. A completion that was valid falls without a
       transfer, and completions not yet sent are lost.
   * - ``csr_``
     - control-domain registers answer, with ``STATUS`` reading 0. A
       core-domain access that was accepted and is pending when the core
       enters reset ends with SLVERR, and a write among them may or may not
       have taken effect. A core-domain access offered while ``STATUS`` reads
       0 is held, either before acceptance (ready low) or after it (response
       held), and completes normally once ``STATUS`` reads 1.

An access offered in the first cycle after ``rst_n`` rises is therefore held
and completes once the core is ready. A beat or refill offered then is
accepted once the core is ready, and every device and queue is disabled at
that point.

9.3 Control reset
-----------------

While the control domain is in reset, ``csr_awready``, ``csr_wready``,
``csr_arready``, ``csr_bvalid`` and ``csr_rvalid`` are low and ``SCRATCH``
returns to 0. A core-domain access that was pending is finished by the
bridge's core side, so a write among them takes effect, but no response is
given for it. After the domain leaves reset the slave accepts nothing until
the bridge's core side is idle, so no stale response is ever given. An access
offered in the first cycle after ``ctl_rst_n`` rises is held with ready low
and then completes normally. The master may be reset from the fall of
``ctl_rst_n`` on, and an access whose valid falls before its handshake is
not carried out. Every other port, the device settings, the keys, the tables
and the counters are unaffected, and traffic continues.

10 Concurrent requests
======================

The outcome wherever two requests can meet on one address or resource is
given below. Where the order is free, the testbench must accept either
outcome.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Key write (word 9) against packets of that device in flight
     - Each packet uses wholly the old key or wholly the new one, which is
       free for packets in flight. Every packet whose first beat is accepted
       after the write response uses the new key.
   * - Table group write against packets of that device in flight
     - As for a key. The four entries of a group change together.
   * - ``DEV_CFG`` write against packets of that device in flight
     - The hash types, split enable and report enable are taken together at
       dispatch, the unclassified queue at queue select and the device
       enable at commit (Zavijava-RXE Specification, section 5.1). A packet
       in flight may take each of these three from the old or the new
       settings, independently of the other two, and the order is free.
       Every packet whose first beat is accepted after the write response
       uses the new settings.
   * - Key or table staging writes naming different devices
     - They share one staging buffer or holding register, the last write to
       a word wins, and the device is the one named by the final write.
   * - Refill to a queue in each cycle of a packet's read-to-commit window
     - A refill written between the packet's state read and its commit
       (Zavijava-RXE Specification, section 6.4) is seen by that packet.
       Whether a refill accepted while the packet is in flight lands before,
       inside or after that window is free. The buffer is never lost and
       never used twice.
   * - Back-to-back packets to one queue
     - Each packet sees the state left by the one before, with no stall.
       They take successive buffers, and their completions follow their
       arrival order.
   * - Refill overrun of one queue
     - A hole in the lap pattern is found at the next commit of that queue,
       which disables the queue, drops the packet and counts
       ``PROTOCOL_ERRORS``. An overwrite that leaves a legal pattern is not
       detected, and the overwritten buffer is lost. ``rfl_ready`` and every
       other queue are unaffected.
   * - Completion order across the two write ports
     - Completions follow commit order. A packet's completion waits until
       every one of its beats has been accepted, on either port, and until
       every earlier completion has been sent. Beat order across the ports
       is free.
   * - Queue command against packets of that queue
     - Packets committed before the command executes use the old state and
       are written and completed before the response. Packets committed
       after it use the new state, which drops them as disabled or, with no
       buffers yet posted, for lack of buffers. Which of the packets in
       flight falls on which side is free. Every packet whose first beat is
       accepted after the response uses the new state.
   * - Queue command against refills of that queue
     - Refills of the queue accepted before the command's write is accepted
       are written before it executes, and their buffers are discarded.
       Refills accepted after the response are kept. For refills accepted
       between the two, the outcome is free, and the engine sends none.
   * - Queue command against refills of other queues
     - The command does not wait for them, and every one of them is kept.
   * - Core reset in mid-traffic, and access in the first cycle after it
     - Section 9.2.
   * - Control reset in mid-traffic, and access in the first cycle after it
     - Section 9.3.
   * - AXI4-Lite read and write offered together
     - The write is taken first and the read after the write response.
   * - Counter increment against a read of that counter
     - An increment in the sampling cycle (section 8.5) may or may not be in
       the value returned, and no increment is lost.
   * - Core-domain access while the core is not ready
     - Held until ``STATUS`` reads 1, then completed with OKAY.
