# Zavijava-RXE

Zavijava-RXE (`rxe`) is the receive engine of one 400G port: a virtio-net
header-split and hash-report tile in ASAP7 at 1.35 GHz. It takes frames on a
512-bit AXI4-Stream, parses each frame's first 128 bytes in `LANES` parse
lanes, computes the virtio hash report and the 32-bit Toeplitz hash, selects
one of 1,024 queues through the device's indirection table, places the packet
in the queue's cached header and data buffers, and writes the 20-byte
virtio-net header, the transport headers and the realigned payload on two
512-bit write ports. The tile is one flat level with 47 memories, at
`LANES` = 2. The specification is [doc/spec.rst](doc/spec.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the review table
is in [doc/design_review.rst](doc/design_review.rst), and what the chip needs
to integrate the tile is in [doc/integration.rst](doc/integration.rst), with
the pin order in [doc/pin_order.csv](doc/pin_order.csv).

![Routed rxe tile](runs/rxe_layout.png)

The picture is the routed run R12 of [runs/runs.rst](runs/runs.rst), drawn
without its wires: cells coloured by unit, the memories, the signal pins
and the bump pads of both rails.

## Status

No stepping is signed off clean against the specification. Every stepping
places about 122,000 to 124,000 cells at `LANES` = 2, the lowest value of
the range, against the planned size of about 85,000 placed cells within
10% (A0 122,015, C0 123,845). The size is missed and stands in
[signoff/pending](signoff/pending) as `placed_cells` and
`c0_placed_cells`; the function is not cut to meet it.

A0, B0 and B1 each gave SIGNOFF PASS, and each carries three errata of
[doc/integration.rst](doc/integration.rst), section 12, which the sign-off
does not judge. A header write can start in cycle 19 after its window, one
cycle past the 18-cycle limit, at 1 of 80 seeds of the refill run on A0
(and B0, which has A0's function) and 5 of 80 on B1 (`header_limit_seeds`
in pending). An AXI4-Lite access that a master reset with `ctl_rst_n`
withdraws before its handshake is still carried out. Admission control
holds beats that cannot start a frame, so back-to-back 256-byte split
frames reach only 93 beats in the worst window of 100 cycles. The fixes go
into the C0 stepping, which is built again from synthesis on A0's
floorplan.

The C0 stepping is the stepping for new parts. It is A0's RTL with B1's
bubble rules, a register of its own for the held flush beat, and the two
port mends: the slave drops an access whose valids fall before its ready
edge, and the ingress forms its admission hold and skid room for each
value of `rx_tvalid` and `rx_tlast` (`c0/c0_rtl.patch`). It is laid out by
its own flow settings (`c0/config.mk`) on A0's outline, memories, bump pads
and pins, and closed by B0's hold and transition ECO as the flow's last
stage, which for C0 first takes out the hold buffers that the extraction
shows are not needed and then pads only the short ends (run R15, record
[runs/r15_c0_area.rst](runs/r15_c0_area.rst)).
C0 is **signed off**: its whole sign-off gave SIGNOFF PASS for `rxe_c0` (29 checks passed, the lock check included, 110 min, on R15 at commit 50119b7; see the C0 table below), with its utilization and size open. It meets the header limit in `+test=held_flush` (19 cycles on
A0's and B1's RTL) and in 400 of 400 seeds of `+test=refill`, and the
three port runs `+test=ctl_withdraw`, `+test=split_rate` and
`+test=pause_last`, which fail on A0's and B1's RTL. Its routed
utilization of 63.79% misses the 61 to 63% window and is open as
`c0_routed_utilization`.

**Release 2.0** is commit fe06046: A0, B0 and B1 as in release 1.1, and
C0. `make signoff` in a fresh clone of fe06046, placed beside the locked
limits, with an empty HOME, `THREADS` = 8 and `SIGNOFF_JOBS` = 4, rebuilt
every stage and stepping, gave SIGNOFF PASS for `rxe`, `rxe_c0` and
`rxe_b0` (29 checks passed each, the lock check included), and all 33
of its steps passed, in 5 h 21 min (19,258 s). Every routed DEF equals
the project checkout's build of the same scripts, and the rows that
`--record` wrote equal [runs/signoff.csv](runs/signoff.csv). B1's whole
sign-off is not part of it (`make signoff_b1`, last run for release 1.1).
The run is recorded in [runs/r13_release_2_0.rst](runs/r13_release_2_0.rst).
Release 2.0's C0 is R13, without the port mends, and was signed off under
the earlier locked size ceiling of 170,000 cells. The mended C0 (R15) and
the locked planned size of 85,000 cells are not yet in a release: `make
signoff` has not been run on them from a fresh clone.

The A0 stepping is **signed off**. `make signoff`, run in a fresh clone of
commit 42c508f with an empty HOME, rebuilt every stage from synthesis
(run R12) and the whole sign-off command gave SIGNOFF PASS for `rxe` (run
r12_a0, 28 checks passed, lock, frozen, antenna, levels, faults and record
not applicable). The lock has no copy in a clone, so that check was run
apart in this checkout and passed. With the locked planned size of 85,000
cells (commit a6975fb) A0's whole sign-off was run again on R12 rebuilt in
this checkout and gave SIGNOFF PASS for `rxe` (29 checks passed, the lock
check included, 5,892 s) with the same figures and an equal `--record` row;
its size check allows 127,500 synthesized cells against A0's 103,265. B0's
and B1's whole sign-offs were not run again under the new limit. The B0 stepping is **signed off** too: `make eco` on R12 and the whole sign-off of B0 gave SIGNOFF PASS for `rxe_b0` (run r12_b0, 28 checks passed). Its first sign-off inside `make signoff` failed on stale feed points and an unmatched frozen exception, both in its configuration, and passed once they were corrected (commit 3accc18). Release 1.0 is both steppings at these commits. The run and its figures are
recorded in [runs/r12_signoff.rst](runs/r12_signoff.rst), and the rows of
both sign-offs, written by `--record`, are in [runs/signoff.csv](runs/signoff.csv).

The RTL is frozen at the data-walk fix of review row DR27 (commit e19c8cb).
The outline is the one fixed at the freeze, 257.418 x 308.880 um.

The table below gives each target against the measured figures of A0 (run
R12, flow of commit 42c508f) and of B0 (`make eco` on R12, ECO of commit
17b2d46). A figure read by the sign-off command names the sign-off run, and
the rest come from the flow's reports and the project's own scripts.

| Target | Specification | A0, R12 | B0, `make eco` on R12 | State |
|---|---|---|---|---|
| Placed cells | about 85,000 within 10% | 122,015 placed (43.5% over), 103,265 synthesized, 129,536 routed | 4,264 cells added (3.29%) | missed, listed |
| Setup, slow corner | 740.7 ps with 22 ps uncertainty and 5% OCV | +23.7 ps (r12_a0; flow +22.0) | +23.6 ps (r12_b0; ECO report +12.2) | met |
| Hold, fast corner | 5 ps uncertainty (A0), 10 ps (B0) | +4.4 ps in both modes (r12_a0; flow +4.4) | +8.3 ps in both modes at 10 ps (r12_b0; ECO report +9.0) | met |
| Data-net transition | 160 ps (A0), 120 ps (B0) | worst 137.2 ps, electrical 13 of 13 (r12_a0) | worst 107.4 ps, no pin over 120 ps (r12_b0) | met |
| Static IR drop | at most 3% a rail | VDD 0.98%, VSS 1.16% (r12_a0) | VDD 0.88%, VSS 1.16% (r12_b0) | met |
| Layout rules | the sign-off's deck | drc 3 of 3 (r12_a0) | drc 3 of 3 (r12_b0) | met |
| Router DRC | none | 0 markers | 0 markers (ECO report) | met |
| Antennas | none | not checked: the kit's technology LEF has no antenna rules, so the router's antenna check cannot find a violation and the tile is unchecked for the chip-level antenna run | same | not checked |
| Utilization, aspect | 62% within 1 point, 1.2 | 62.80%, 1.203 | 63.21% with the ECO's cells (`scripts/area_kinds.py`, measured for C0's record), same outline | A0 met, B0 missed |
| clk insertion and skew | at most 380 ps, at most 60 ps at each corner | 323.8 ps, 49.1 ps slow; 208.0 ps, 37.7 ps fast | tree frozen | met |
| ctl_clk insertion | 450 ps within 30 | 447.0 ps slow, 261.5 ps fast | tree frozen | met |
| SLVT share | at most 28% | 14.12% | 13.67% | met |
| Hold buffers | B0: A0's and B0's under 7% of cell area | 4,541 buffers, 1.60% | 8,786, 3.00% | met |
| ECO budgets | under 4% added, under 3% moved or resized, no flop | | 3.29% added, 1 resized (0.00%), no flop, memories unmoved | met |
| Scan chains | 16 within 5% | 16 chains of 1,794 flops, two lockup latches; shift run passes | frozen | met |
| Header window to header write | at most 18 cycles | 19 in seeded `+test=refill` runs at 1 of 80 seeds (`make seeds_refill`), and in the directed run `+test=held_flush` (`make held_flush_bad`); 18 at most in every run of the sign-off's bench | same function as A0, 1 of 80 | missed; B1 5 of 80 |
| AXI4-Lite transfer | only at an edge with valid and ready high | an access withdrawn by a master reset with `ctl_rst_n` is carried out (`+test=ctl_withdraw`, `make ctl_withdraw_bad`) | same function as A0 | missed (erratum) |
| beat_rate_pct, start_rate_pct | 100, 100 | 100.0, 100.0 (workload run of r12_a0); 256-byte split frames 93 beats in the worst 100 cycles (`+test=split_rate`, `make split_rate_bad`) | same function as A0 | missed for 256-byte split frames (erratum) |
| Bench, mutants, coverage | the sign-off bars | 16 of 16 bench items; mutants 29 of 30, control 18 of 20; coverage 100% of lines and branches (r12_a0) | same | met |
| Equivalence | proved | routed netlist against the RTL (r12_a0, and `make equiv`); planted fault found by a counterexample (`make equiv_bad`) | B0 against A0 proved; planted fault found | met |
| Power | about 115 mW estimated | 160.3 mW, 90.1 mW of it memories (r12_a0) | 160.7 mW (r12_b0) | figure |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS (r12_a0, by `make signoff`; again at commit a6975fb with the planned size locked, 29 passed) | SIGNOFF PASS (r12_b0; release 2.0, under the earlier size ceiling) | met |

**Release 1.0**: A0 is R12 of commit 42c508f, B0 is `make eco` of commit 17b2d46 on it with the sign-off configuration of commit 3accc18; both are signed off as above.

The B1 stepping is **signed off**. B1 is B0 of R12 with the bubble rules
of commit and the refill unit fixed by a functional ECO (`make eco_b1`), so
that bursts of minimum-size frames into the queues of one bank start at the
full two-lane rate. Its record is [runs/r12_b1_eco.rst](runs/r12_b1_eco.rst).

**Release 1.1** is commit e9465e7: A0 and B0 as in release 1.0, and B1.
`make signoff` in a fresh clone of e9465e7, placed beside the locked limits,
with an empty HOME, `THREADS` = 8 and `SIGNOFF_JOBS` = 4, rebuilt every
stage and gave SIGNOFF PASS for `rxe`, `rxe_b0` and `rxe_b1` (runs r12_a0,
r12_b0 and r12_b1, 29 checks passed each, the lock check included), and all
27 of its steps passed, in 4 h 56 min (17,784 s). Every figure equals the
earlier runs of the same names, and the rows that `--record` wrote equal
[runs/signoff.csv](runs/signoff.csv). The run is recorded in
[runs/r12_release_1_1.rst](runs/r12_release_1_1.rst). Later commits add
the directed refill bench and the bubble bound of the directed commit run,
which change B1's sign-off configuration by two extra benches and no design
file; they are not part of release 1.1.

The B1 figures below name their runs. Those of r12_b1 were the same in the
release check of commit e9465e7 and in the first B1 sign-off.

| B1 figure | Specification or bound | B1 (`make eco_b1` on B0 of R12) | State |
|---|---|---|---|
| One-bank burst start rate | 100% of 2/4 starts a cycle | 100.6% (`+test=bank`), 100.0% one queue and 100.0% forty queues with refills running (`make bench_b1`); A0's RTL 88.8%, 94.8%, 93.4% (`make bench_b1_a0`) | met |
| Bubble rules, model | none asked at two lanes, no overflow at 2, 3, 4 lanes | A0's rules reproduce 72 requests and 178 cycles, B1's ask none (157 cycles); 17 of 18 entries needed at four lanes, 10 at three (`make model`, slowest run 72 s of 300 s) | met |
| Cells touched | cones of the changed registers only | 19 bubble-request registers; 333 cells added (0.25% of B0's 133,847), 153 removed, none moved or resized, no flop | met |
| Frozen against B0 | tree, memories, pins, order, outline, places outside the cones | 6 of 6 (r12_b1) and `make eco_b1_check` | met |
| Equivalence | B1 = patched RTL; B1 differs from B0 only at bubble requests | proved (`make equiv_b1`, and equiv of r12_b1 with the patched RTL's netlist); 18 differing points, all bubble-request registers (`make equiv_b1_b0`) | met |
| Setup, hold, transition | B0's: 10 ps hold uncertainty, 120 ps data nets | +23.5 ps, +8.3 ps, 107.4 ps (r12_b1) | met |
| IR drop, DRC, power | as A0 | VDD 0.88%, VSS 1.16%; drc 3 of 3; 160.7 mW (r12_b1) | met |
| Mutants, coverage | the sign-off bars | 29 of 30, control 17 of 20; lines 99.8%, branches 99.7% (r12_b1); with the directed refill bench, lines and branches 100% (b1_benches, commit 4cc76fd, coverage and mutants alone) | met |
| Directed commit run | the write-buffer term acts and is needed; fewer bubbles than entries written | 236 bubbles for 256 entries, at most 16 of 18 entries held (A0's RTL 255); with the term removed 180 room assertions; with bit 3 of the bubbles on the way held at 0, 332 bubbles, caught by the bubble bound (`make commit_guard commit_guard_bad commit_flight_bad`, bound added after r12_b1) | met |
| Hand-off | pin table equal to A0's | `make handoff_b1`: 2,187 pins equal `doc/pin_order.csv` | met |
| Release check | `make signoff` from a fresh clone, A0, B0 and B1, well inside six hours | SIGNOFF PASS for all three and 27 of 27 steps in 4 h 56 min at commit e9465e7 (sign-offs 5,221 s, 5,244 s and 6,395 s, one after another because one peaks at 36 GB of the machine's 47 GB) | met, with 64 min to spare |
| Release 2.0 check | `make signoff` from a fresh clone, A0, B0 and C0 signed off, within six hours | SIGNOFF PASS for `rxe`, `rxe_c0` and `rxe_b0` and 33 of 33 steps in 5 h 21 min at commit fe06046 (sign-offs 5,945 s, 6,504 s and 5,919 s, one after another) | met |

The C0 figures below come from run R15 (C0's flow at commit 50119b7) and
its own checks; sign-off figures name their run.

| C0 figure | Specification or bound | C0 (`make c0_route`, R15) | State |
|---|---|---|---|
| Header window to header write | at most 18 cycles at `LANES` = 2 | 18 in `+test=held_flush` (A0 and B1 19), 18 in `+test=held_flush_one`, 0 late of 400 refill seeds (`make held_flush held_flush_bad seeds_refill_c0`) | met |
| AXI4-Lite transfer | only at an edge with valid and ready high | no withdrawn access carried out or answered at four phases of the `ctl_rst_n` fall; A0's and B1's RTL 16 errors (`make ctl_withdraw ctl_withdraw_bad`) | met |
| Beat rate, 256-byte split frames | 100 beats in every 100 cycles | 100 in every window of 1,000 frames, A0's and B1's RTL 93; last beat after a pause taken when offered, A0's and B1's RTL 4 late (`make split_rate split_rate_bad pause_last pause_last_bad`) | met |
| B1's bench and directed runs | pass unchanged | 20 of 20 runs (`make bench_c0`), directed commit and refill runs, `+test=drop_stall` | met |
| Mutants, coverage | the sign-off bars | survivors `rxe_commit.sv` 919 and `rxe_qsel.sv` 277, as B1; all 96.7%, control 90.0% by the tile bench alone; lines 99.7%, branches 99.6% by the tile bench alone (function runs on C0's copy) | met |
| Three and four lanes | listed miss | late headers in 5 of 12 runs, worst 20 and 23 cycles, `start_rate_pct` 69.0 and 54.2 (`make lanes_c0`) | missed, as B1 |
| Placed cells | about 85,000 within 10% | 123,845 placed (45.7% over), 104,923 synthesized | missed, listed |
| Floorplan against A0 | outline, pins, memories, pads | 47 of 47 memories, 98 of 98 pads, 2,187 pins equal (`make check_routed_c0`, `make handoff_c0`) | met |
| Setup, hold, transition | 22 ps and 5% OCV; 10 ps hold; 120 ps data, 80 ps clock | +14.0 ps slow, +1.4 ps fast in both modes, worst data pin 108.3 ps (rxe_c0 at 50119b7); flow: +4.6 ps, +2.2 ps, no pin over (closing ECO's extraction) | met |
| IR drop, power | at most 3% a rail; about 115 mW estimated | VDD 1.07%, VSS 1.29%; 162.6 mW (rxe_c0 at 50119b7) | met; power a figure |
| Clock | clk 380 ps, skew 60 ps; ctl_clk 450 within 30 | 327.4 ps, 54.6 ps slow, 38.2 ps fast; 450.0 ps | met |
| Utilization | 62% within 1 point | 63.79% (R14 64.38%) | missed, listed |
| Hold buffers, SLVT | under 7%, at most 28% | 1.27%, 10.95% | met |
| Equivalence | routed netlist equals C0's RTL | proved (`make equiv_c0`) | met |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed, 6,623 s (rxe_c0 on R15 at commit 50119b7, new `--record` row in `runs/signoff.csv`); mutants 29 of 30, control 19 of 20 with one proved equivalent; lines 100% of 2,107 and branches 100% of 783 with the directed runs as extra benches | met |

Every open item stands in [signoff/pending](signoff/pending) with its figure
and cause. The project's checks hold each listed miss to the figure at the
head of its row: they fail when the measured figure is further outside the
limit, when the row does not begin with a figure in the check's unit, and
when the target is met while the row still stands. There are five rows,
which no sign-off check judges:

- `placed_setup_slack`, the placed setup estimate of R12, -12.4 ps on one
  input path, closed after the clock tree (`make check_pending` fails below
  that figure or on more failing ends),
- `placed_cells` and `c0_placed_cells`, the placed size of A0 (122,015) and
  C0 (123,845) against about 85,000 within 10% (`make check_targets` and
  `make check_routed_c0` fail on a larger count),
- `header_limit_seeds`, the header-limit miss of A0, B0 and B1, 1 of 80
  seeds on A0 and 5 of 80 on B1 (`make check_pending_seeds`),
- `c0_routed_utilization`, C0's routed utilization of 63.79%
  (`make check_routed_c0` fails above that figure).

The locked `cells` setting is the planned size of 85,000 cells, and the
sign-off's size check allows 1.5 times it synthesized (127,500), which every
stepping meets; the placed count is held by the project's targets script.
Flat timing across levels does not apply, because the tile is one level.

Known weaknesses, not in pending because no check of the sign-off or of the
project measures them:

- In A0 and B0 a burst of minimum-size frames into the queues of one bank
  starts at 88.8% of the two-lane rate, because commit counted its entries
  two cycles late and the refill unit counted a push cycle as a wait cycle
  (`+test=bank`, specification section 6.4). B1 fixes it.
- B1's one-bank runs pass at exactly 100.0%, so one lost start fails them.
  At two lanes no tile-level bench run reaches the refill unit's request
  (B1 asks only behind a queue command), so r12_b1 left two lines of
  `rxe_refill.sv` uncovered. A directed bench of the refill unit alone,
  checked cycle by cycle against the rule at both wait limits, now reaches
  them (`make refill_wait`, failing on a planted copy and on A0's refill
  by `make refill_wait_bad`). With it the B1 coverage reads 100% of lines
  and branches, and 99.7% and 99.6% by the tile's bench alone (run
  b1_benches at commit 4cc76fd). The two new runs and the directed commit
  and refill benches are extra benches of the B1 sign-off, because the
  bench holds twelve runs at most. They count for coverage, and the
  one-bank runs for mutants too. CI runs them by `make bench_b1`,
  `make commit_guard` and `make refill_wait`.
- The port runs have limits. `+test=ctl_withdraw` moves the fall of
  `ctl_rst_n` to four phases within a cycle, but in simulation the reset
  synchronizer always takes the same number of cycles, so entry after three
  and after four cycles is not both covered. A withdrawn read of `DEV_CFG`
  has no visible effect even on A0's RTL, so that case cannot fail.
  `+test=ctl_reset` on C0's testbench also withdraws two accesses, and no
  target shows it failing on A0's RTL. `+test=pause_last` judges only beats
  offered at least three cycles after their window beat, because a beat can
  still be held while a window waits in the skid buffer.
- At `LANES` = 3 and 4 the back end, sized for two lanes, takes about 0.54
  starts a cycle: `start_rate_pct` reads 70.7 and 53.5, and headers reach
  20 and 23 cycles (`make lanes`, record
  [runs/r11_bench_cases.rst](runs/r11_bench_cases.rst)). Only `LANES` = 2
  meets the specification.
- Mutant survivors. In the draw of r11_full: `rxe_commit.sv:916` (bit 3 of
  the in-flight bubble count, whose peak is 1 at two lanes, so no port check
  of the tile can see it; the directed commit bench of B1, which A0's
  released sign-off does not run, catches it on A0's commit with 367
  bubbles for 256 entries, checked by hand once), `rxe_qsel.sv:277` (payload while its valid is low, gated at
  every use) and `rxe_qsel.sv:202` (table zeroing reported done at once
  after reset). The last one gates table writes until the 256 cycles of
  zeroing have passed, but the CSR bridge already holds every core-domain
  access until `STATUS` reads 1, which also waits for commit's zeroing of
  the same length. Read from the RTL, the mutant only makes the tile ready
  one cycle before the table's last zeroing write, and a held table write
  takes longer than that to reach the table through the bridge, so no port
  check is expected to see it; a tool has not proved this. Earlier draws also left
  `rxe_parse_lane.sv:127` (device bit 4, inverted four times before it is
  read, equivalent) and `rxe_csr.sv:306` (read data while `csr_rvalid` is
  low). The sign-off found `rxe_staging.sv:159` equivalent. No other
  survivor was proved equivalent by a tool. B1 (r12_b1) keeps the three of
  A0, the first at line 919 of its copy, and adds `rxe_commit.sv:939` of the
  copy, the reset value of `cmd_probe_wait`, which is set whenever a command
  enters its probe phase and read only there. The earlier note that the
  directed commit run gives the same figures with the in-flight mutant was
  wrong: with bit 3 of the count held at 0 it asks 332 bubbles for 256
  entries, against 236. The directed bench now fails a run that asks for as
  many bubbles as it writes entries, which catches that mutant
  (`make commit_flight_bad`). The sign-off's draw still counts it as a
  survivor (run b1_benches at commit 4cc76fd, 29 of 30 and 17 of 20 again),
  because its mutant runs switch mutants in the flattened tile and the
  directed bench instantiates commit alone, so unit benches count for
  coverage only. No tile-level run at two lanes reaches bit 3.
- With the VSS array offset by half a pitch, only the VDD pads stand within
  half a pitch of every core edge; the outermost VSS pads stand 26.55 um
  (west and east) and 32.28 um (south and north) inside it. The dense M8
  and M9 mesh carries the strips beyond them, and both rails pass the drop
  limit.
- The flow's fast-corner hold reads input paths about 1 ps worse than the
  sign-off, because with both corners loaded it picks another reference
  register for the input budgets (record
  [runs/r11_hold_clock.rst](runs/r11_hold_clock.rst)).
- C0's closing ECO takes out a hold buffer on the timing of its own
  session, where the joined net keeps the parasitics of its old route
  until it is routed again. The ECO's extraction after routing is the
  judge (R15: hold +2.2 ps, sign-off +1.4 ps), and the ECO pads only
  before routing, so an end that came out short after it would stay
  short until the next run.
- The sign-off's own equivalence step on R15 passed with 28 of 92,295
  compare points (Toeplitz sum registers of lane 0) resting on 20,000
  random cycles rather than a proof; the project's `make equiv_c0` proves
  the routed netlist equal to C0's RTL in full.
- The closing ECO's extraction reads setup about 6 ps worse than the
  flow's finish on the same routes (R15b: +11.0 ps against +4.6 ps with no
  cell changed), and the sign-off reads between the two on R14 (+12.6,
  +0.9 and +4.7 ps).
- Memory timing, area and power rest on generated, typical-only views, and
  `fakeram7_256x32` is an empty cell in the GDS.


## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs two lanes side
by side. One runs the sign-off command's lock, rebuilt, design, bench,
mutants and coverage checks, the project's own checks on their planted bad
inputs under `tests/cases/`, the four-state reset run and the directed bench
runs (start log, buffer walk, bank-0 capacity). The other runs the flow at
full size through detailed routing and the GDS, with the placed-design checks
and the sign-off command's early check beside the routing, and then the
routed checks and the equivalence of the routed netlist with the RTL.
A third lane runs B1's benches on the patched copy, their failure on A0's
RTL, the three- and four-lane bank runs, the directed commit run with its
planted overflow, the planted cases of the B1 ECO checks, and B1's function
sign-off. Two more lanes run C0: its benches, directed runs and port runs
(each port run also failing on A0's and B1's RTL), its function sign-off, and its flow through the closing ECO with the early check, the
proof of its routed netlist and its own checks against A0's floorplan.
A dry run of CI in a fresh clone of commit 2245932 (the code of R15;
later commits change documents and comments only) with an empty HOME
passed 33 of 33 steps in 1,613 s (27 min, package installation included),
inside the 30 minutes aimed at. Its routed DEF of A0 equals R12's, the one
signed off, and those of C0's flow and closing ECO equal R15's.
`make signoff` rebuilds every stage, makes B0, B1 and C0, runs the whole
sign-off command on A0, B0 and C0, B1's ECO checks, proofs and benches,
every own check and the hand-off. It takes hours and runs outside CI; B1's
whole sign-off is `make signoff_b1`, last run for release 1.1.

| Command | What it does |
|---|---|
| `make synth` | synthesis at `LANES` = 2 into `build/rxe/1_synth.v` |
| `make place` | floorplan, power grid, scan-flop swap, placement, placed timing |
| `make route` | clock tree, global and detailed route, finish, GDS, picture, summary |
| `make check_floorplan check_routed check_pending` | floorplan, utilization, pin-side and slack checks, and unconstrained ends, unmatched constraints, illegal macros, unconnected supplies and unrouted nets |
| `make check_sources` | sign-off feed points against the routed bump pads |
| `make check_chains check_chains_routed scan_shift` | scan chains traced in the DEF and shifted through the placed netlist |
| `make check_targets reset_x` | routed clock, outline, SLVT and placed-size targets; four-state reset run |
| `make start_log walk capacity` | workload run with every missed start logged by cause, the buffer-walk case of review row DR27, and the bank-0 capacity case, each with a `_bad` case |
| `make lanes` | every bench run at `LANES` = 3 and 4 (outside CI) |
| `make equiv equiv_bad` | routed netlist against the RTL, and a copy with a planted fault (the second outside CI) |
| `make eco` | B0 stepping: hold and transition ECO on the routed A0 design into `build/rxe/b0/` (input `ECO_INPUT`, sign-off parasitics `ECO_SPEF_DIR`), with its own DEF, GDS, netlist and SPEF |
| `make eco_check eco_bad equiv_b0 equiv_b0_bad` | B0 against its cell budgets on A0 and a planted bad case, and the B0 netlist against A0's with a planted fault |
| `make b1_src` | B1's RTL and testbench: A0's with `eco/b1_rtl.patch` and `eco/b1_tb.patch` applied, in `build/rxe/b1/src` |
| `make bench_b1 bench_b1_a0 lanes_b1` | every bench run on the B1 copy with the one-bank runs, the same runs failing on A0's RTL, and the bank runs at `LANES` = 3 and 4 |
| `make commit_guard commit_guard_bad commit_flight_bad` | commit alone at one packet a cycle into one bank; the same with the write-buffer term removed, which must overflow; and with bit 3 of the bubbles on the way held at 0, which must break the bubble bound |
| `make refill_wait refill_wait_bad` | the refill unit alone against a reference of B1's request rule at the wait limits of 3 and 2, and the same on a copy whose wait is not held at its limit and on A0's refill unit, which must fail |
| `make seeds_refill check_pending_seeds` | `+test=refill` over 80 seeds on A0 and B1 (a listed miss), and its figures against the open item |
| `make c0_src c0_route` | C0's RTL and testbench copy, and its flow from synthesis through the closing ECO into `build/rxe/c0/eco` |
| `make bench_c0 held_flush held_flush_bad drop_stall drop_stall_bad` | B1's bench list and the directed runs on C0's copy; the held flush run failing on A0's and B1's RTL, and the drop run failing on a planted copy |
| `make ctl_withdraw split_rate pause_last` and each with `_bad` | the port runs on C0's copy, and the same runs with C0's testbench on A0's and B1's RTL, which must fail on the withdrawn access, the beat rate and the late last beat alone |
| `make seeds_refill_c0 lanes_c0` | 400 refill seeds on C0, and every run at three and four lanes (outside CI) |
| `make equiv_c0 check_routed_c0 check_placed_c0 scan_shift_c0 early_c0` | C0 against its RTL, its own checks with A0's DEF as the floorplan reference, scan shift, and the sign-off's early check |
| `make check_floorplan_reference floorplan_reference_bad` | a DEF's memories and bump pads against a reference DEF, and a planted copy with moved, swapped and flipped macros and a moved pad |
| `make signoff_b1` | B1's whole sign-off, which `make signoff` leaves out for time |
| `make eco_b1` | B1 stepping: the patched RTL synthesized (`b1_synth`), the changed cones found (`b1_cones`) and copied into the routed B0 design, into `build/rxe/b1/` |
| `make eco_b1_check eco_b1_bad check_frozen_except frozen_except_bad` | B1's frozen layout against B0 and a planted bad case, and the sign-off's frozen exceptions against the cells the ECO removed |
| `make equiv_b1 equiv_b1_b0 equiv_b1_b0_bad` | B1 against the patched RTL, B1 against B0 (must differ, only at bubble requests), and a planted difference outside them |
| `make handoff` | GDS, LEF abstract, netlist, slow and fast timing models and SPEF, and the SDC of each mode, for the A0, B0, B1 and C0 steppings, from their routed folders (`A0_BUILD`, `B0_BUILD`, `B1_BUILD`, `C0_ROUTED`) |
| `make handoff_bad` | the view constraints' driving-cell skip on an SDC without driving cells (`tests/cases/`), which must stop the view |
| `make pin_table` | `doc/pin_order.csv` from the routed DEF |
| `make mem_views` | the memory views generated afresh in `build/mem/views`, which the sign-off compares with the committed ones |
| `make signoff` | every stage and stepping, the whole sign-offs of A0, B0 and C0, B1's ECO, proofs and benches, every own check and the hand-off (outside CI) |
| `make model` | the message model and each run of the commit-pipeline model, at A0's and B1's rules and two to four lanes (needs Debian's `rumur`; outside CI) |
| `make picture` | the small routed picture in `runs/` |
| `make ci` | everything CI runs |

Each flow stage saves an `.odb` and a DEF under `build/rxe/` and is redone
only when the content of its inputs changes. `build/` may be a link to a
folder outside the checkout.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. Synthesis, placement and routing,
simulation and equivalence run on the tools named, with their versions and
the step each runs, in [tools/README.rst](tools/README.rst). OpenROAD draws
the stage pictures and extracts the routed design, KLayout draws the
picture above and merges the GDS, and Z3 proves the B0 nets that the B1 ECO
reuses equal to the new cones' inputs. The models need Debian's `rumur`.
The ASAP7 kit comes from the flow scripts' platform folder
(`$FLOW_HOME/platforms/asap7`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module a file, memories, clock gate and reset synchronizer behind wrappers |
| `tb/` | the self-checking testbench and its reference model |
| `mem/` | generator and generated views of the own memories (estimates), own model of the kit's 256x32 |
| `model/` | Murphi models of the buffer-placement protocol |
| `constraints/` | the SDC for the `func`, `shift` and flow modes |
| `flow/` | one Tcl script a stage and the settings by stage |
| `handoff/` | scripts of the hand-off views of each stepping |
| `eco/` | the hold and transition ECO (B0 on the routed A0 design, and C0's closing stage), and the B1 patches, design description and functional ECO on the routed B0 design |
| `c0/` | C0's patches, design description, flow settings, make include and directed-run script |
| `tools/` | tool commands, the synthesis script and hooks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `scripts/`, `tests/` | own checks, CI script and their bad inputs |
| `runs/` | run table, run records and the layout picture |
| `doc/` | specification, interface and design review |
