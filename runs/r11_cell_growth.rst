..
   ------------------------------------------------------------------
   r11_cell_growth.rst    cells that layout adds, by cause
   ------------------------------------------------------------------

===========================
R11c: cells added by layout
===========================

R10 synthesized 101,772 cells, placed 124,599 and routed 131,922. The cells
that layout added were counted from R10's DEF of every stage, by the stage
that added them, by the name prefix that tells which step made them, by unit
and by the net that they serve. A buffer or inverter driven by another added
one was followed back to the synthesized cell or port at the root of its
tree, and that root's net is the net it serves. The fix that came out of it
was tried through routing as R11c and was not taken into the flow.

1. Unit counts
==============

The placed unit report of R10 gave u_csr 31,670 cells against 20,240
synthesized. That figure was a counting fault. The unit report gives every
cell that layout added the unit most common among the cells on its nets, and
it read VDD and VSS in the DEF's net section as two such nets. They list every
scan flop and 9,717 buffers of placement, and u_csr has the most flops (5,883
against 5,855 in u_staging), so all those buffers were counted in u_csr. The
report now skips nets of use POWER or GROUND and settles ties by name, because
the order of a tie had also changed the counts from one run of the report to
the next.

The table gives the units' cells at synthesis, in R10's placed report as
published, and by the corrected report for R10 placed and routed and for the
R11c trial placed.

.. list-table::
   :header-rows: 1

   * - Unit
     - Synthesized
     - R10 placed, old report
     - R10 placed
     - R10 routed
     - R11c placed
   * - u_ingress
     - 8,033
     - 9,999
     - 11,396
     - 12,354
     - 10,685
   * - g_lane (both)
     - 27,579
     - 28,948
     - 33,411
     - 34,249
     - 32,173
   * - u_qsel
     - 877
     - 1,093
     - 1,202
     - 1,291
     - 1,136
   * - u_commit
     - 11,058
     - 13,802
     - 14,701
     - 15,427
     - 14,111
   * - u_refill
     - 6,401
     - 7,776
     - 8,575
     - 9,965
     - 8,468
   * - u_staging
     - 11,114
     - 12,446
     - 13,240
     - 13,934
     - 12,769
   * - u_hdr_packer
     - 1,417
     - 1,540
     - 1,536
     - 1,545
     - 1,497
   * - u_dat_packer
     - 7,494
     - 7,826
     - 8,101
     - 8,184
     - 8,155
   * - u_wr_sched
     - 7,040
     - 8,917
     - 9,186
     - 11,030
     - 8,894
   * - u_cpl
     - 434
     - 544
     - 591
     - 596
     - 562
   * - u_csr
     - 20,240
     - 31,670
     - 22,622
     - 23,309
     - 22,312
   * - top
     - 85
     - 38
     - 38
     - 38
     - 38
   * - whole tile
     - 101,772
     - 124,599
     - 124,599
     - 131,922
     - 120,800

Corrected, u_csr grows by 12% at placement, less than any unit but the two
packers, and u_ingress (42%), u_commit (33%), u_refill (34%) and u_wr_sched
(30%) grow most. A unit count of added cells remains an estimate, because a
buffer between two units goes to whichever has more cells on its nets.

2. Cells by stage and cause
===========================

The table gives each stage's standard cells (taps, fill and decaps left out)
and the cells it added and removed, by name prefix.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells after
     - Added
     - Removed
   * - scan flops (2_3)
     - 101,772
     - none, flops only change master
     -
   * - global placement (3_1)
     - 126,903
     - 20,312 rebuffer (repair kept from timing-driven placement), 2,561
       scan_en tree, chain gates and lockup, 2,158 port buffers, 1,146
       load_slew (repair_design), 514 tie cells
     - 1,560 synthesized buffers
   * - detailed placement (3_2)
     - 124,599
     - 2,447 rebuffer and 1,163 remap (repair_timing), 35 load_slew
     - 4,401 rebuffer, 1,198 synthesized, 331 load_slew, 19 scan_en
   * - clock tree (4_1)
     - 128,257
     - 1,165 clock buffers, 2,343 hold, 1,775 rebuffer, 903 remap, 22 load_slew
     - 1,663 rebuffer, 504 synthesized, 272 remap, 111 load_slew
   * - global route (5_1)
     - 131,825
     - 3,438 hold, 637 remap, 41 load_slew
     - 278 remap, 149 synthesized, 120 rebuffer, 1 load_slew
   * - detailed route and finish (5_2, 6_final)
     - 131,922
     - 97 hold
     -

Of the 22,827 cells that placement added in all, 15,911 are buffers that
timing-driven global placement put in at its first timing pass (overflow
0.3) and kept. That pass added 9.7% to the cell area while the cells were
still far from their final places, and the detailed placement's repair later
took 4,401 of these buffers out again. Hold repair adds 5,878 cells after
placement and the clock tree 1,165. Of the hold buffers, 2,395 delay scan
shift paths into SI pins, 1,678 the write ports' outputs (wr1_data and
wr0_data most, whose minimum output delay is 0 ps from the mean clock
arrival), 987 flop D pins, 745 logic inputs and 36 memory pins, and 37 serve
more than one of these.

3. Nets served
==============

The placement's repair cells of R10 (rebuffer, load_slew and remap, 20,371
at 3_2) are grouped below by the tree they sit in. Fan-out counts the
synthesized loads of the tree and span is the width plus height of the box
around its driver and loads.

.. list-table::
   :header-rows: 1

   * - Net served
     - Nets
     - Cells
   * - fan-out 5 to 63
     - 5,854
     - 8,852
   * - fan-out 1 to 4, span under 100 um
     - 5,832
     - 4,847
   * - fan-out 1 to 4, span 100 um or more
     - 1,363
     - 3,227
   * - fan-out 64 or more
     - 186
     - 3,105
   * - memory read data
     -
     - 229
   * - input ports
     -
     - 87
   * - scan_en, besides its own tree
     - 1
     - 24

The repair is spread thin: 4,178 of the nets with fan-out 5 to 63 got one
buffer each. The largest trees, by cells added at placement, are these.

.. list-table::
   :header-rows: 1

   * - Driver
     - Loads
     - Span (um)
     - Cells
   * - port scan_en (its own tree)
     - 29,915
     - 556
     - 2,549
   * - u_ingress.read_slot
     - 933
     - 201
     - 147
   * - a rebuilt OR in u_wr_sched
     - 1,333
     - 170
     - 104
   * - u_wr_sched.skid1_valid
     - 1,158
     - 163
     - 103
   * - u_wr_sched.skid0_valid
     - 1,048
     - 169
     - 100
   * - u_staging.head_index
     - 1,027
     - 68
     - 81
   * - g_lane[1] and g_lane[0] walk[3]
     - 778 and 753
     - 155 and 130
     - 61 and 57
   * - u_staging.item_select, 14 bits
     - 3,855
     - 115 to 170
     - 334
   * - u_staging.packet[9] and [10], into u_dat_packer
     - 1,115 and 1,108
     - 44 and 67
     - 33 and 34
   * - u_csr.reset_core
     - 517
     - 126
     - 34

No register of u_csr fans out across the die. Its widest tree is the core
reset copy above, and no other tree of the unit got more than 17 cells. Trees that leave u_csr hold 336 cells, and trees from other units into
u_csr (the counter events among them) 382, so neither the block's place nor
its settings explain the growth. The constraints set no fan-out limit, and
the slew margin of the detailed placement's repair_design (25%) cost 51
buffers and 75 sizes in R10.

4. Trial
========

The trial had timing-driven global placement leave the netlist as it was
(``-keep_resize_below_overflow 0`` on the global placement command). Its
timing passes still weight nets. The repair after the scan chains then
buffers on the finished placement (8,607 buffers at seed 1), and the
detailed placement's setup repair closes what is left. The table compares
R10's settings with the repair left out at two seeds and target densities
0.66 and 0.60, and with the repair kept from the second pass only
(``-keep_resize_below_overflow 0.2``), all at ``THREADS`` = 4. R10's settings
at seed 1 gave R10's placement and global routes exactly.

.. list-table::
   :header-rows: 1

   * - Settings
     - Seed
     - Placed cells
     - Placed WNS (ps)
     - Cell area (um2)
     - SLVT
     - Global route overflow (tracks)
     - Global route setup / hold (ps)
   * - R10
     - 1
     - 124,599
     - +23.0
     - 20,976
     - 8.4%
     - 95
     - +9.0 / -2.0
   * - R10
     - 2
     - 124,905
     - +24.9
     - 20,943
     - 8.6%
     - not run
     - not run
   * - repair not kept, density 0.66
     - 1
     - 120,424
     - +17.2
     - 20,763
     - 7.7%
     - 1,085
     - -11.8 / +4.0
   * - repair not kept, density 0.66
     - 2
     - 120,644
     - +24.1
     - 20,779
     - 8.5%
     - not run
     - not run
   * - repair kept from the second pass
     - 1
     - 123,838
     - +30.1
     - 20,916
     - 9.8%
     - not run
     - not run
   * - R11c: repair not kept, density 0.60
     - 1
     - 120,800
     - +24.3
     - 20,809
     - 8.7%
     - 191
     - +4.8 / +7.9

Leaving the repair out saves 4,175 and 4,261 cells at the two seeds (3.4%)
with no failing setup or hold end at placement, and its worst slack at seed 1
is 5.8 ps lower, within the spread that the seed alone gives. At density 0.66
it crowded u_refill's cells into the channel between the second and third
cache memory columns (x 102 to 117 um, y 185 to 249 um), which held 717 of
the 757 overflowing edges. Its first detailed routing pass took 13 minutes
against 1.3 in R10 and ended clean, and the run was then stopped by the
machine running out of memory while other jobs ran. Keeping the second pass
only saves 761 cells and was not taken further.

R11c, at density 0.60, was routed and finished. The table compares its
routed design with R10's.

.. list-table::
   :header-rows: 1

   * - Figure
     - R10
     - R11c
   * - routed cells
     - 131,922
     - 129,025
   * - hold buffers
     - 5,878
     - 6,236
   * - SLVT share
     - 13.0%
     - 12.6%
   * - slow setup WNS (ps)
     - +2.6
     - +16.6
   * - slow hold WNS (ps)
     - +8.4
     - +18.1
   * - fast hold WNS (ps)
     - +5.0
     - +6.6
   * - router DRC markers
     - 0
     - 0
   * - max slew violations
     - 0
     - 124

The slew violations rule R11c out. Of the 124, 112 are scan enable pins in
u_refill, u_commit and u_csr, up to 282 ps against the 160 ps limit, from the
routed report::

    u_refill.clockgate$_60/SE             160.00  282.06 -122.06 (VIOLATED)
    u_refill.entry[661]$_DFFE_PP_/SE      160.00  257.53  -97.53 (VIOLATED)

The worst of them hang on one scan_en leaf, whose 16 loads spanned 6.5 um at
placement, 10 of them clock gates of u_refill. The clock tree stage then
moved those gates by up to 92 um toward their registers (clockgate$_60 from
x 69, y 239 to x 152, y 230 um), which stretched the leaf's net to 191 um,
and no later repair brought its slew back. The clock tree stage moves clock
gates in R10 too (360 of 1,254 by more than 10 um), but there no scan_en leaf
held enough of them to fail. The flow is left at R10's settings. A further
trial that leaves the repair out must first keep the scan_en leaves of clock
gates within their limit after the gates move, and relieve the cache
channels.

The placed design of the seed-1 trial at density 0.66 passed the floorplan
and scan chain checks (16 chains, 2 lockup latches, 2,535 enable buffers).

5. Not checked
==============

The sign-off command and the early check of the placed design were not run
on any trial, and R11c was placed at one seed only. Two seeds are few to
judge a change of a few picoseconds. The scan_en tree (2,549 cells at 16
loads a leaf) and the hold buffers after the clock tree (5,878) are the next
largest shares and were left as they are. The output hold buffers come from
the write ports' minimum output delay, which is part of the port budgets and
was not changed.
