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
to integrate the tile is in [doc/integration.rst](doc/integration.rst).

![Routed rxe tile](runs/rxe_layout.png)

The picture is the routed run R10 of [runs/runs.rst](runs/runs.rst), drawn
without its wires.

## Status

The design is **not signed off**. The whole sign-off command ran on run R9
(RTL of commit 09e9538, flow of commit cc33953) and failed on electrical
(scan-enable slews, one port without a buffer), IR drop, the M9 width rule
of the bump pads, the start-rate goal and the missing run record; the
record is in
[runs/r9_r10_signoff.rst](runs/r9_r10_signoff.rst). Run R10 is the RTL and
flow of this landing, made at commit ac90c7c and rebuilt by a clean
checkout's CI at commit a47a3d4; its figures are below, with the sign-off
checks that were run on it. The whole sign-off has not been repeated on R10.

The RTL is frozen at this landing (commit 826a383 and later). The frozen
outline is a core of 253.098 x 304.560 um (77,083.5 um2) in a die of
257.418 x 308.880 um (79,511.3 um2), from the formula of the specification
(section 8.1) on the frozen netlist. After the freeze an RTL change needs a
reason from a report, a review or a failing test.

| Target | Specification | Measured (R10) | State |
|---|---|---|---|
| Placed cells | about 85,000 | 124,599 placed standard cells, 101,772 synthesized, at `LANES` = 2 | open |
| Setup, slow corner, placed | within 5% of 740.7 ps (-37 ps) | +23.0 ps, no failing end | met |
| Setup, slow corner, routed | 740.7 ps with 22 ps uncertainty and 5% OCV | +2.6 ps worst | met |
| Hold, fast corner, routed | 5 ps uncertainty | +5.0 ps worst in the flow's report; the sign-off command reads -2.19 ps on 18 input paths | open |
| Router DRC, antennas | none | 0 markers, 0 violations | met |
| Utilization, aspect | 62% within 1 point, 1.2 | 62.77%, 1.203 | met |
| clk insertion and skew, slow | at most 380 ps, at most 60 ps | 315.3 ps mean, 69.4 ps skew (fast 51.1 ps) | open (skew) |
| ctl_clk insertion, slow | 450 ps | 446.2 ps | met |
| SLVT share | at most 28% | 13.01% | met |
| Scan chains | 16 within 5% | 1,790 to 1,791 flops, one lockup latch, shift simulation passes | met |
| Header window to header write | at most 18 cycles | 18 at most in every bench run, and in seeds 1 to 10 of every run | met |
| beat_rate_pct, start_rate_pct | 100, 100 | 100, 99.8 (workload run) | open |
| Bench, mutants, coverage | the sign-off bars | 16 of 16 bench items; mutants 96.7% (control 95.0%); 100% of 2,092 lines and 779 branches | met |
| Equivalence of the routed netlist | proved | proved with scan_en = 0, scan outputs left out; a copy with a planted fault is found not equivalent (CI run of a47a3d4) | met |
| Whole sign-off | SIGNOFF PASS | R9: SIGNOFF FAIL, 24 checks pass, ir, drc, electrical, goals and record fail; R10 checked in part, below | open |

The sign-off command's checks on R10 so far are shown below; the whole
record of R9 and R10 is in [runs/r9_r10_signoff.rst](runs/r9_r10_signoff.rst).

| Check on R10 | Result |
|---|---|
| electrical | pass, 13 of 13 (R9 failed on scan-enable slews and an unbuffered port) |
| slack | fail: hold at the fast corner -2.19 ps on 18 input paths (rx_tkeep to u_ingress.entry), 34 of 36 items pass |
| antenna | N/A, the kit has no antenna rules |
| ir | fail: VDD 4.45%, VSS 4.03% (limit 3%), worst at the north and south edges beyond the last rows of bumps, with nine feed points a pad |
| clocks, drc | started on R10, not finished when this landing was made |
| lock, design, bench, mutants, coverage | pass (CI) |
| early, on the placed DEF | pass: lock, placement (taps), exceptions, constrained, sdc |

On R9 the drc deck found the 16 um M9 bump pads wider than the 2 um
maximum of M9 (rule M9.W.5), and the IR drop read 4.15% on VDD and 4.33% on
VSS with one feed point a pad; both stand open. R10, rebuilt by the
clean-checkout CI run of commit a47a3d4 (13 of 13 steps passed in 47
minutes), gave the same placed and routed figures as the build they were
first read from.

Every open item stands in [signoff/pending](signoff/pending) with its figure
and cause. The locked size setting (cells = 170,000) is twice the planned
85,000 cells and is listed there too. Flat timing across levels does not
apply, because the tile is one level.

Known weaknesses, not in pending because no check measures them:

- A one-block buffer followed at once by a buffer whose first block ends in
  all ones in its low 12 address bits can hold the data stream a cycle, which
  could bring a header to 19 cycles; the case was not seen in 120 seeded
  bench runs (row DR27 of the design review, section 1).
- Mutant survivors: `rxe_commit.sv:916` (bit 3 of the in-flight bubble
  count, which stays at 2 or below in every run, so bit 3 is never reached),
  `rxe_qsel.sv:277` (the output payload differs only while its valid is
  low), and two that were drawn in earlier runs, `rxe_parse_lane.sv:127`
  (device bit 4 inverted four times before it is read, equivalent) and
  `rxe_csr.sv:306` (read data while `csr_rvalid` is low). None was proved
  equivalent by a tool.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off
command's lock, design, bench, mutants and coverage checks, the flow at full
size through detailed routing and the GDS, the project's own checks (each is
first seen to fail on a planted bad input under `tests/cases/`), the
equivalence of the routed netlist with the RTL, and the sign-off command's
early check on the placed design. `make signoff` rebuilds every stage, runs
the whole sign-off command and then every own check; it takes hours and runs
outside CI.

| Command | What it does |
|---|---|
| `make synth` | synthesis at `LANES` = 2 into `build/rxe/1_synth.v` |
| `make place` | floorplan, power grid, scan-flop swap, placement, placed timing |
| `make route` | clock tree, global and detailed route, finish, GDS, picture, summary |
| `make check_floorplan check_routed check_pending` | floorplan, utilization, pin-side and slack checks, and unconstrained ends, unmatched constraints, illegal macros, unconnected supplies and unrouted nets |
| `make check_sources` | sign-off feed points against the routed bump pads |
| `make check_chains check_chains_routed scan_shift` | scan chains traced in the DEF and shifted through the placed netlist |
| `make check_targets reset_x` | routed clock, outline and SLVT targets; four-state reset run |
| `make equiv equiv_bad` | routed netlist against the RTL, and a copy with a planted fault |
| `make eco` | B0 stepping: hold and transition ECO on the routed A0 design into `build/rxe/b0/` (input `ECO_INPUT`, sign-off parasitics `ECO_SPEF_DIR`), with its own DEF, GDS, netlist and SPEF |
| `make eco_check eco_bad equiv_b0 equiv_b0_bad` | B0 against its bounds on A0 and a planted bad case, and the B0 netlist against A0's with a planted fault |
| `make signoff` | every stage, the whole sign-off and every own check (outside CI) |
| `make model` | the two protocol models (needs Debian's `rumur`; outside CI) |
| `make picture` | the small routed picture in `runs/` |
| `make handoff` | GDS, LEF abstract, netlist, slow and fast timing models and SPEF, and the SDC of each mode, for the A0 and B0 steppings, from their routed folders (`A0_BUILD`, `B0_BUILD`) |
| `make pin_table` | `doc/pin_order.csv` from the routed DEF |
| `make mem_views` | the memory views generated afresh in `build/mem/views`, which the sign-off compares with the committed ones |
| `make ci` | everything CI runs |

Each flow stage saves an `.odb` and a DEF under `build/rxe/` and is redone
only when the content of its inputs changes. `build/` may be a link to a
folder outside the checkout.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. Synthesis, placement and routing,
simulation and equivalence run on the tools named, with their versions and
the step each runs, in [tools/README.rst](tools/README.rst). OpenROAD draws
the stage pictures, and KLayout draws the picture above and merges the GDS.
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
| `tools/` | tool commands, the synthesis script and hooks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `scripts/`, `tests/` | own checks, CI script and their bad inputs |
| `runs/` | run table, run records and the layout picture |
| `doc/` | specification, interface and design review |
