..
   ------------------------------------------------------------------
   design_review.rst    faults found in the plan and their fixes
   ------------------------------------------------------------------

===========================
Zavijava-RXE Design Review
===========================

1 Findings
==========

Each row below is a fault in the plan, shown by a concrete failing case, with
the fix taken into the Zavijava-RXE Specification and the test or run that
covers it. Rows DR1 to DR12 come from the review of the first plan, rows
DR13 to DR18 from the review of the revised plan, and rows DR19 to DR24 from
the message model and the commit-pipeline model of the buffer-placement
protocol. Rows DR25 to DR27 were found in layout runs and seeded bench
runs, and row DR28 in the sign-off of run R9. Rows B1-1 to B1-5 come from
the review of the B1 stepping's plan, and rows C0-1 to C0-5 from the review
of the C0 stepping's plan. Testbench runs are named by their plusargs. For rows DR19 to DR24
the testbench case is given with the run that is to hold it, and a case
marked planned needs a run that the testbench does not have.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Refill brought one buffer a cycle while a split packet uses two.
       Minimum-size UDP over IPv4 at one start a cycle empties the 6,144
       cached buffers in about 6,000 cycles, and half the packets drop while
       a start count still reads 100.
     - high
     - One refill transfer carries up to two buffers of one queue. The
       throughput figures count placed packets only.
     - ``+test=workload``, refills running and drops checked at zero
   * - DR2
     - Small frames need more write beats than the ports carry. A minimum
       TCP over IPv4 frame has a 74-byte header, two beats on a dedicated
       header port, so back to back at one start a cycle the fourth header
       starts 19 cycles after its window. An unsplit 1,518-byte frame needs
       25 write beats for 24 input beats.
     - high
     - Both ports are alike and each beat carries its own address, one
       staging read stream feeds both packers, and admission control keeps
       every header within 18 cycles. ``start_rate_pct`` is measured over
       every minimum frame kind against the bound of lanes and ports.
     - 18-cycle assertion in every run, with bursts of minimum TCP, VLAN UDP
       and UDP over IPv6 frames and of unsplit 1,518-byte frames in
       ``+test=burst``
   * - DR3
     - Banks chosen by ``queue[9:8]`` let commit reads starve refills. A
       device with queues 0 to 7 reads all six bank-0 cache macros every
       cycle, no bank-0 refill lands, the waiting refill holds ``rfl_ready``
       low for every bank, and every queue drains.
     - high
     - Banks by ``queue[1:0]``. A packet whose queue is still between read
       and commit skips the read. Refills are queued by bank, a starved
       write requests a bubble, and refills never touch the queue state.
     - ``+test=bank`` with no drops. Commit-pipeline model, at most one
       access a macro a cycle
   * - DR4
     - A refill between a packet's read and its commit is lost or gives a
       stale buffer. Queue 7 holds one buffer, packet A reads the state, a
       refill writes slot 1 a cycle later, and A's commit writes back the
       old word, so the new buffer is never used or completed.
     - high
     - A refill names its slot and lap bit and leaves the queue state alone.
       It updates the slot copy of any packet of that queue inside the
       window, and commit alone owns the heads.
     - Commit-pipeline model. ``+test=refill``, refills racing a packet's
       commit
   * - DR5
     - A table write meets a packet's table read on the single-port memory.
       With device 2 at one start a cycle and its table being rewritten,
       holding the ingress at cycle w frees the key memory, but an earlier
       packet reads the table at w+9.
     - high
     - Every key and table write takes an ingress bubble and is made when
       the bubble reaches that memory's stage. The response follows the
       write.
     - ``+test=rewrite``, each packet checked against the old-or-new rule
   * - DR6
     - A refill into a full cache had no defined outcome. The engine sends a
       fifth data buffer to a queue holding four. Waiting blocks every queue
       behind it, and overwriting leaks a guest buffer.
     - medium
     - Credit rule of four data and two header buffers outstanding a queue,
       returned by completions. An overrun is found from the lap order,
       disables the queue and is counted. ``rfl_ready`` never depends on one
       queue.
     - Message model with credits. ``+test=overrun``, one queue overrun
       while others flow
   * - DR7
     - A ``tuser`` length that disagrees with the frame is found only after
       num_buffers is written. A length of 1,000 for a 1,518-byte frame
       commits one buffer for 1,464 payload bytes, and a length of 9,000
       for a 2,560-byte frame commits buffers that are never filled.
     - medium
     - The ``tuser`` length is binding. Excess bytes are discarded, short
       frames and ``tkeep`` holes are filled with zeros, the completion
       carries the length and a framing error is counted.
     - ``+test=framing``, long, short and holed frames
   * - DR8
     - A reset of one domain alone left half the configuration. A control
       reset alone sends every device's untagged ARP frames to the reset
       value of the unclassified queue, and a core reset alone lets
       AXI4-Lite complete key writes into memories held in reset.
     - medium
     - Device settings live in core-domain registers and reset to disabled
       with ``rst_n``. AXI4-Lite holds core-domain accesses until the core
       has left reset and initialised its memories.
     - ``+test=core_reset`` and ``+test=ctl_reset``, each reset alone in
       mid-traffic with an access in the first cycle after it
   * - DR9
     - Sixteen gate levels a stage do not fit the cycle, least of all after a
       memory. About 623 ps remain after uncertainty, derate and skew, and
       about 500 ps after the flop, which 16 LVT levels fill with no wire.
       After a memory's 240 ps derated clock-to-output a 16-level stage
       misses by about 145 ps.
     - high
     - Depth by stage kind: 12 LVT levels local, 8 after a memory output or
       across 100 um, or a register first.
     - Flow check: placed timing at the slow corner with scan flops, clock
       gates, OCV and uncertainty, then sign-off timing
   * - DR10
     - The cache rows do not fit the northern 45% of the core. Three rows of
       256x64 macros need about 132 um of the 275 um height, and two of the
       rows are wider than the core.
     - high
     - Three rows in the northern half, each at most 209 um wide and pushed
       west, with an east strip of at least 20 um for logic. The write
       ports take the middle and southern thirds of the east edge.
     - Flow check: floorplan check in continuous integration (pin sides,
       macro orientation, keep-outs) and global route without overflow
   * - DR11
     - One feed point a bump gives 3 to 4% of drop. 115 mW over 0.063 mm2
       is 1.8 W/mm2, 2.3 W/mm2 in the southern half, and the kit's figures
       for single feed points give 3.0 to 3.9%.
     - medium
     - Bumps land on 16 um pads with straps through them, and sign-off
       feeds each rail over the pads. The pads later moved to the Pad layer
       on a denser M8 and M9 mesh (row DR28).
     - Flow check: sign-off static IR drop on the routed database with
       those sources
   * - DR12
     - The outline was sized before clock tree, hold buffers and repair.
       (13,500 + 25,600) / 0.62 gives 229 x 275 um, and 8 to 24% of cell
       growth in routing leaves 64 to 66% utilization.
     - medium
     - Utilization is measured on the routed database, and the core is
       sized as (1.15 x placed scan-cell area + macro area) / 0.62, about
       235 x 282 um, fixed at RTL freeze.
     - Flow check: utilization script on the routed database
   * - DR13
     - No way to flush or re-enable one queue. A driver restarts its device
       and frees the buffers it had posted, but the tile still holds them
       in its cache and writes later packets into the freed memory.
     - high
     - ``QUEUE_CMD`` resets and enables, or disables, one queue. Commit
       executes it in a bubble once the queue's refills have been written.
       The response follows execution and the completion of every packet
       committed before it (rows DR19 and DR20).
     - Queue commands in ``+test=rewrite``. Message model
   * - DR14
     - Bubbles reach the queue-state stage 11 cycles after they are
       requested, so traffic held on one bank overflows the queue-state
       write buffer before the first bubble lands.
     - high
     - The write buffer and the refill queues are sized for the wait plus
       the bubble's travel, and bubbles are requested from an occupancy
       that counts those already on their way (rows DR21 and DR22).
     - Commit-pipeline model. ``+test=bank``
   * - DR15
     - A reset of one domain during an accepted AXI4-Lite write hangs the
       bus or gives a false response. A core reset leaves the write without
       a response, and after a control reset the core side's late response
       can answer the next access.
     - medium
     - A core reset ends a pending core-domain access with SLVERR. After a
       control reset the slave accepts nothing until the bridge's core side
       is idle.
     - ``+test=core_reset`` and ``+test=ctl_reset``, an access pending at
       the reset
   * - DR16
     - One beat a cycle from each packer cannot sustain the ingress and start
       rates. An unsplit 1,518-byte stream needs 25 data beats for every
       24 input beats, and minimum TCP frames at one start a cycle need two
       header beats a cycle.
     - high
     - Each packer issues up to two beats a cycle, and both ports take
       beats of either packer.
     - ``+test=workload``, unsplit-only and TCP-only windows with
       ``beat_rate_pct`` and ``start_rate_pct`` at 100
   * - DR17
     - Clock crossings were signed off with no allowance for skew between
       the ``clk`` and ``ctl_clk`` pins. Any skew that the chip's clock unit
       leaves between the pins comes straight off the margin of every
       crossing path.
     - medium
     - An integration limit of 15 ps either way between the two pins, added
       to the inter-clock setup and hold uncertainty in both directions and
       both modes.
     - Flow check: inter-clock uncertainty in the constraints, and sign-off
       timing in both modes
   * - DR18
     - Lap order cannot detect every overrun. An engine that posts an
       unconsumed slot again with its current lap leaves a legal pattern,
       and the first buffer is lost without a completion.
     - low
     - None in the tile, because the pattern stays legal. The specification
       states which patterns are detected (holes in the lap pattern) and
       makes the rest the engine's obligation.
     - ``+test=overrun`` for the detected patterns. Message model, in
       which an engine that keeps the credit rule never overwrites an
       unconsumed buffer
   * - DR19
     - The ``QUEUE_CMD`` response was sent as soon as the command executed.
       A packet committed just before the command is still writing its data
       buffer when the engine takes that buffer back at the response, so the
       packet's beats land in memory that the guest owns, or its late
       completion names a buffer that is no longer posted.
     - high
     - The response waits until every packet placed before the execution
       has had its completion handshake. The engine keeps accepting
       completions while a command is outstanding.
     - Message model. ``+test=rewrite``: with the write ports held, one
       frame to queue q and then ``QUEUE_CMD`` disabling q, with
       ``csr_bvalid`` only after that frame's completion and no beat to its
       buffer after the response
   * - DR20
     - A queue command that waits until no refill is queued in any bank
       never executes while refills to other queues are taken every second
       cycle, because the bank queues are never empty together.
     - high
     - The command waits only for refills of its own queue. The engine sends
       no refill for that queue between the command and its response, and
       ``rfl_ready`` does not depend on commands.
     - Commit-pipeline model, command start state. ``+test=rewrite``: refills
       to other queues of all four banks offered every cycle, ``QUEUE_CMD``
       enabling q answered within 200 cycles, and q's next frame placed at
       slot 0
   * - DR21
     - The bubble path is 15 cycles from commit's decision to the free state
       read, not 11, because the request is registered in commit and again
       in the ingress before it is owed. With one packet a cycle on new
       queues of bank 0, a write buffer of 17 entries overflows and a queue
       state is lost.
     - high
     - Write buffer of 18 entries, which is 2 + 15 + 1, and an assertion in
       the RTL that fires on an overflow. The two-step hash later shortened
       the path to 12 cycles from the owed bubble (14 from commit's
       decision). The commit-pipeline model on that path needed 17 entries
       and overflowed with 16, so 18 are kept. The model of the B1 review,
       which inserts at the last commit as the RTL does, needs 16 with
       A0's rule and 17 with B1's.
     - Commit-pipeline model, capacity start state, on the 12-cycle path.
       ``+test=bank`` at ``LANES`` = 2: 40 stocked queues of bank 0, two
       rounds of one minimum-size frame a queue in one burst, every frame
       placed at slots 0 and 1. At ``LANES`` = 4 the ingress holds such a
       burst to 0.47 starts a cycle, so the planned case at one start a
       cycle cannot be built
   * - DR22
     - A queue command takes the first free select slot, which may be the
       bubble that a waiting refill asked for. The refill then waits for
       another bubble, beyond a bound taken from one bubble's travel.
     - medium
     - Writers count their bubbles down by free select slots, not by their
       own writes, so a taken bubble is asked for again, and a command
       always asks for one of its own. The bound on a refill's wait allows
       for the second bubble.
     - Commit-pipeline model, command start state. ``+test=bank``: frames
       on three bank-0 queues in turn, a refill to a fourth, ``QUEUE_CMD``
       on a fifth 13 cycles later, and a frame of the fourth selected
       40 cycles after the refill using the refilled buffer
   * - DR23
     - A packet whose state hits the write buffer reads the entry after the
       same cycle's drain has removed it, and commits on a stale state. The
       entry drains exactly in the cycle of a hit, because a hit leaves the
       state memory free.
     - high
     - The hit value is captured at the lookup, in the select cycle.
     - Commit-pipeline model, coherence start state. ``+test=bank``: a queue
       with four buffers and frames to it selected at cycles s and s + 4
       with no other traffic in its bank, the second at data slot 1
   * - DR24
     - A queue command writes all six slot memories of its bank in its free
       slot, so a refill of that bank written in the same cycle is a second
       access to a single-port memory.
     - high
     - No refill of the command's bank is written in the command's cycle.
     - Commit-pipeline model, which fails with such a write seeded.
       ``+test=refill``: refills to queue r taken every cycle while
       ``QUEUE_CMD`` runs on a queue q of r's bank, every refill of r seen
       by later frames of r and q's six slots empty afterwards
   * - DR25
     - ``rx_tready`` decided a cycle ahead from registered state alone let
       in a beat whose window could not dispatch in time, and one header
       then reached 19 cycles. The exact decision depends on the same
       cycle's ``rx_tvalid``, ``rx_tlast`` and ``rx_tuser``, which broke the
       port rule of Specification section 3.3 and missed placed timing by up
       to 101 ps.
     - medium
     - The next value is formed from registered state for each value of the
       three inputs, which only select among the candidates at the flop.
       Section 3.3 states the exception.
     - Placed timing at the slow corner (run R10). ``+test=parse`` and the
       header limit asserted on every packet
   * - DR26
     - A unit region kept through legalization pushed every repair buffer
       of its nets to the region's edge, where chains of them ran up to
       800 um, and placed slack swung by up to 300 ps between runs of
       similar inputs.
     - high
     - The regions guide global placement only and are removed before
       legalization and repair. The refill and completion pins moved east
       of the memory rows, with their input registers under them.
     - Placed timing at the slow corner (runs R9 and R10)
   * - DR27
     - A split packet's flush beat held for want of a write slot ahead of an
       unsplit packet, or a data walk entering a buffer whose first block
       ends in all ones in its low 12 bits, delayed later headers to 19
       cycles. With a one-block buffer just ahead of such a buffer, headers
       in a burst reached 24 cycles.
     - high
     - An unsplit first item may leave in the cycle of the held beat. The
       data walk copies the high parts of the next buffer, of the buffer
       after it and of the next packet's second data buffer every cycle,
       and increments the copy that matches the record read after its last
       step. The successor is then ready even when the walk leaves a
       one-block buffer at once, and the stream no longer waits for it.
     - ``+test=parse``, ``+test=ctl_reset`` and ``+test=refill`` with the
       header limit asserted on every packet, seeds 1 to 10 of every run.
       ``+test=walk``, with walks from a one-block buffer into such a
       buffer in four forms, every header within the limit and the
       walk's carry asserted
   * - DR28
     - The plan landed each bump on a 16 um pad drawn on M9. M9 is at most
       2 um wide (rule M9.W.5), and the sign-off's layout check of run R9
       marked the pads 35 times in the 162 of 806 windows it ran on. The
       drop was also worst where the core reaches 42 um (VDD) and 37.5 um
       (VSS) past the last row of bumps.
     - high
     - Pads are drawn on the kit's Pad layer and stand on several M9 straps
       of at most 2 um through V9 arrays. The outermost bumps of each rail
       stand within half a pitch of the core edge, at a pitch of at most
       50 um a rail with VSS offset by half a pitch.
     - Layout and drop checks of the sign-off command on the routed database

   * - B1-1
     - The refill unit also asks for bubbles in the case being fixed. A
       transfer pushed into an empty bank queue counted its push cycle as a
       wait cycle, so after one blocked cycle it reached its wait of 2 with
       no bubble on the way and asked, although the bank was free two
       cycles later. A single flow needs one transfer a packet, and
       ``+test=bank`` posts no refill after stocking, so it never showed.
     - high
     - The wait no longer counts the push cycle, and at ``LANES`` = 2 a
       refill asks only after three blocked cycles, which only a queue
       command can cause (specification, section 6.4).
     - ``+test=bank_one`` and ``+test=bank_forty`` on the B1 copy: one-bank
       bursts of minimum-size frames with refills running, on one queue and
       on forty, each failing under 100% of the two-lane start rate, and
       failing on A0's RTL (``make bench_b1``, ``make bench_b1_a0``).
       The refill unit alone against a reference of the rule, with its
       wait held back by packets and queue commands at both wait limits
       (``make refill_wait``), failing with the wait not held at its limit
       and on A0's refill unit (``make refill_wait_bad``)
   * - B1-2
     - The commit-pipeline model's bubble rule was not the RTL's. Its need
       was the entries held after the cycle's drain, with no lane limit, so
       it never asked in the back-to-back pattern, while the RTL's need ran
       3, 4, 3, 2 and asked 72 times in a burst of 80 frames.
     - medium
     - The model takes the RTL's need terms, its late entry count, the
       first drain at t0+13 and a limit of ``LANES`` dispatches in any four
       cycles, with a switch between the A0 and the B1 rules.
     - Commit-pipeline model runs at two, three and four lanes under both
       rules, each start state a run of its own (``make model``)
   * - B1-3
     - A rule that asks only after several busy cycles never asks at two
       lanes and does at four, but three lanes were never checked: a
       one-bank burst there adds three entries and drains one in four
       cycles and would fill 18 entries about 36 cycles in.
     - high
     - The B1 rule keeps asking from the exact entry count at every lane
       count, and the sizing sum is restated for it.
     - Model runs at three and four lanes. ``make lanes_b1`` bank runs at
       three and four lanes, judged on slot placement and ``a_wb_room``
   * - B1-4
     - The sign-off bench runs only at two lanes, where the write-buffer
       term of the bubble need never acts, so a mutant that deletes it
       passes every run and its arm is never covered.
     - medium
     - A directed bench drives commit alone with one packet a cycle into
       distinct queues of one bank and honours its bubble requests 14
       cycles later, so the term must act.
     - ``make commit_guard`` in continuous integration, and
       ``make commit_guard_bad`` with the term removed, which must fail.
       The run also fails when a burst asks for as many bubbles as it
       writes entries, which a low count of bubbles on the way causes
       (``make commit_flight_bad``).
       Survivors and exclusions of the B1 sign-off are listed with their
       reasons in the README
   * - B1-5
     - A B1 configuration copied from B0's would take the design
       description naming A0's RTL and A0's synthesized netlist, so bench,
       mutants and equivalence would judge the old rule.
     - high
     - B1 has its own design description naming the patched copies and its
       own synthesized netlist as the equivalence reference, and its frozen
       items are taken against B0's DEF without logic.
     - ``signoff validate`` and the whole sign-off of B1
   * - C0-1
     - Four whole sign-offs do not fit a session of six hours. Release 1.1
       took 787 s of flow and sign-offs of 5,221, 5,244 and 6,395 s one
       after another (17,784 s in all); a fourth at A0's length gives
       22,868 s. Two at once need over 64 GB of the machine's 47 GB.
     - high
     - ``make signoff`` signs off A0, B0 and C0 by whole runs. B1 is rebuilt
       by its ECO with its proofs, frozen check and benches, and its whole
       sign-off is a target of its own, last run for release 1.1.
     - The ``make signoff`` run of release 2.0, with its durations
   * - C0-2
     - A0, B0 and B1 would be called signed off while the seeded refill run,
       one of the project's own checks, fails on them (A0 1 of 80 seeds, B1
       5 of 80), and the fix reaches only C0.
     - high
     - The miss stands in ``signoff/pending`` under the project key
       ``header_limit_seeds`` with its figures, and the README's status and
       target table and the integration notes' errata say it for A0, B0 and
       B1.
     - ``make seeds_refill`` on A0 and B1, and ``make check_pending_seeds``,
       which fails when a stepping misses and the row is absent (and
       ``make pending_seeds_bad``)
   * - C0-3
     - The area does not fit the fixed outline. A0 routes at 62.80%, 154 um2
       under the 63% ceiling. The 512 scan flops of the fix (186.6 um2), its
       wider select (22.4 um2) and B0's 4,245 hold buffers (309.5 um2) give
       63.47%, and B0's constraints under the flow's 25% slew margin would
       aim data nets at 90 ps and add more.
     - high
     - C0's flow sets its hold and slew margins against C0's own limits and
       the measured gap between the flow and the sign-off, and a trial C0
       through routing measures each source of area before a flow is
       chosen.
     - Trial run record with utilization and area by source, and
       ``make check_targets`` on C0's routed database
   * - C0-4
     - Nothing compares C0's floorplan with A0's. The floorplan check reads
       one DEF with no reference, so two swapped cache macros, a staging
       macro 20 um east or every cache macro flipped pass, and bump pads are
       not read.
     - medium
     - ``[frozen]`` in ``rxe_c0.toml`` holds pins, pin order and outline to
       A0's DEF, and the floorplan check takes A0's DEF as a reference for
       memory places and orientations and for the bump pads.
     - The sign-off's frozen check, ``make check_floorplan_reference`` on
       C0, and ``make floorplan_reference_bad`` with a moved staging macro,
       two swapped cache macros, a flipped macro and a moved pad
   * - C0-5
     - "At most 18 cycles in every case" is false at three and four lanes,
       where the back end is sized for two lanes: B1's runs there reach 19
       to 23 cycles, a cause that the read-stream fix does not touch.
     - medium
     - The derivation, the directed run and the erratum's fix are stated for
       ``LANES`` = 2, and the miss at three and four lanes stays listed with
       its figures.
     - ``make lanes_c0`` on C0's copy, with its figures in the C0 record

2 Smaller points
================

Some smaller points were taken into the specification without a row of their
own. The kit's ``fakeram7_256x32`` model ORs each write into the word, so the
tile uses a model of its own. A 64-bit cache word holds a 64-byte aligned
48-bit address and a length, not a 64-bit address. Completions wait for every
write beat of the packet on either port. The clock trunk may use SLVT buffers
within the 28% share. A0 leaves hold and slew margin for the cell budgets of
the B0 ECO. A split offset past the frame's end sends the packet unsplit. A
core reset alone discards the cached buffers, which the specification states
for the virtqueue engine.
