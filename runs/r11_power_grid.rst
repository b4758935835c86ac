..
   ------------------------------------------------------------------
   r11_power_grid.rst    power grid and bump pads of R11a
   ------------------------------------------------------------------

==========================
R11a: power grid and bumps
==========================

Run R11a is the frozen RTL of R10 with a new power grid: bump pads on the Pad
layer, a dense M8 and M9 mesh, and bumps on a 40 um pitch. Every stage from
the floorplan on was rerun at ``THREADS`` = 4. The sign-off command was run
on it for ir and drc only.

1 Drop of R10
=============

R10 fed each rail at its 30 M9 pads on a 50 um pitch and failed the 3% limit
on both rails. The worst points lay at the north edge for ``VDD`` and at the
staging memories by the south edge for ``VSS``, where the last rows of bumps
stood 42 um and 37.5 um from the core edge.

.. code-block:: text

   fail drop/VDD: 4.4513 % (at most 3), 31.2 mV at rebuffer26645 (186.975, 306.45)
   fail drop/VSS: 4.0343 % (at most 3), 28.2 mV at u_staging.g_stage[2].u_stage_ram.g_macro.u_macro (113.142, 15.978)

Sign-off judges the drop at the typical corner's 0.7 V, on the power of its
own workload run: 160.3 mW, of which 90.1 mW (56%) is in the 47 macros
(29.5 mW from their Liberty views and 60.6 mW added by the locked
``macro_mw`` figures). That is 229 mA a rail, or 2.97 uA/um2 over the core.

The maps showed drop everywhere, 1.5 to 2.5% in the interior, with more at
the edges beyond the last bumps. The M8 and M9 straps of R10 were one 1.6 um
strap of each rail every 50 um, so the current spread sideways in M5 to M7.
An M7 strap of 0.544 um every 11.2 um, fed only every 50 um, loses about
7.7 mV along its length, and an M8 strap fed every 50 um about 12 mV. To
place the drop by layer, R10's grid was solved again with OpenROAD's
PDNSim, with sign-off's cell powers and layer resistances, once with one
group of layers made ideal each time, on ``VDD``. The plain solve gives the
same 4.45% as sign-off.

.. list-table::
   :header-rows: 1

   * - Layers made ideal
     - Worst VDD drop
   * - none
     - 4.45%
   * - M8, V8, M9, V9, Pad
     - 2.88%
   * - M7, V7
     - 1.95%
   * - M5, V5, M6, V6
     - 1.34%
   * - M1 to V4
     - 2.85%

No single layer held the drop. The grid lacked a low-resistance sheet above
M7, so every layer below carried current sideways over tens of microns.

2 Fix
=====

M8 and M9 carry no signals, so they now hold a mesh of 1.6 um straps, seven
of each rail in every bump pitch (5.714 um, 56% of each layer covered). Each
pair of layers then acts as a sheet of about 1.4 ohm/sq in each direction,
against about 7 ohm/sq for M6 and 6 ohm/sq for M5 and M7 together. The bumps
moved onto 16 um pads on the Pad layer, which stand through V9 arrays (40 nm
cuts on 0.2 um) on the three M9 straps of their rail. No M9 shape is wider
than 1.6 um. The pads are the supply pins, and sign-off feeds each rail at
nine points on each pad, on the Pad layer.

The bump pitch went from 50 to 40 um, with the VSS array offset by half a
pitch in x and y. The lattice of both arrays is centred on the core and
reaches as near its edges as the die allows: 56 ``VDD`` pads in 7 columns
and 8 rows, 6.55 um from the west and east edges and 12.28 um from the
south and north edges, and 42 ``VSS`` pads in 6 x 7, 20 um further in. The
Pad layer then covers 32% of the die, inside the technology LEF's 20 to 80%.

The straps below M8 are unchanged, because the grid with the new mesh was
solved first on R10's placement (estimate, PDNSim as above).

.. list-table::
   :header-rows: 1

   * - Grid, on R10's placement
     - VDD
     - VSS
   * - R10
     - 4.45%
     - 4.03%
   * - 50 um bumps, 30 a rail, mesh of nine straps a pitch
     - 1.45%
     - 1.27%
   * - 40 um bumps, 56 and 42, mesh of seven straps a pitch
     - 1.07%
     - 1.27%
   * - the same, M5 to V7 ideal
     - 0.72%
     - not solved
   * - the same, M1 to V4 ideal
     - 0.55%
     - not solved

The worst points stay in the top row of cells at the north edge, near
(186.9, 306.4). There the layers from M1 to V4 hold about half of the drop
and those from M5 to V7 about a third. Halving the M5 and M6 pitch over the southern half would buy little,
since no layer below M8 now holds more than about half a percent, and it
would take routing tracks from M5 and M6.

The flow's GDS merge took the Pad layer onto M3's number, because the
KLayout technology's map leaves Pad out. It now maps Pad to 96/0, the
number that the deck reads.

3 Results
=========

The flow routed R11a with no router DRC marker, and its timing is no worse
than R10's. The placement differs from R10's, since every stage reran, so
the timing change is not the grid's.

.. list-table::
   :header-rows: 1

   * - Figure
     - R10
     - R11a
   * - Setup, slow corner, routed (ps)
     - +2.6
     - +18.9
   * - Hold, fast corner, routed (ps)
     - +5.0
     - +8.3
   * - Router DRC markers
     - 0
     - 0
   * - Routed standard cells
     - 131,922
     - 132,192
   * - clk skew, slow (ps)
     - 69.4
     - 71.4
   * - Sign-off power (mW), macros
     - 160.3, 90.1
     - 160.8, 90.1
   * - ir, drop/VDD
     - 4.45%, 31.2 mV
     - 1.23%, 8.62 mV
   * - ir, drop/VSS
     - 4.03%, 28.2 mV
     - 1.32%, 9.27 mV

The sign-off command's ir check passed on both rails, with the sources on
the Pad layer, which it reads.

.. code-block:: text

   drop/VDD: 1.2316 % (at most 3), 8.62 mV at rebuffer26629 (186.759, 306.45)
   drop/VSS: 1.3244 % (at most 3), 9.27 mV at rebuffer54 (186.732, 306.18)
   note: static, with ideal supplies: VDD at the 504 points of power.sources;
         VSS at the 378 points of power.sources

Both worst points lie in the top row of cells at the north edge, where R10's
``VDD`` drop was worst too. The estimate on R10's placement read 1.07% and
1.27%. The two rows of the pending list for the ir check no longer apply.

The drc check passed too: no M9 shape breaks M9.W.5 any more, the GDS
holds every pad, V9 cut and pin of the database, and no judged rule has a
marker in the 162 of 806 windows that the deck ran on.

.. code-block:: text

   gds/wires pass 0 wires, vias or pins of the database are missing from the GDS
   deck      pass ran 258 rules
   note: 171805 markers lie in 15 rules that stock blocks break too, and are not judged

Of the markers that are not judged, V7.M8.AUX.2 (a V7 cut must be as wide
as the M8 wire across it) rose from 9,261 at R9 to 73,399, because M8 now
crosses each M7 strap seven times in every 40 um instead of once in every
50 um. The rule is written for routing vias of one wire's width, and stock
blocks break it too, so sign-off does not judge it.

4 Not checked
=============

The whole sign-off was not repeated on R11a. Its slack, electrical, clocks,
lvs and grid checks were not run, so the timing figures above are the
flow's own.

The offset of half a pitch keeps one rail's outermost pads half a pitch
further from each edge than the other's. The VDD array lies within half a
pitch of every core edge and the VSS array does not, which no lattice with
that offset can avoid.

Current density is not judged, because the kit gives no limits. Each
``VDD`` pad carries about 4.1 mA and each ``VSS`` pad about 5.5 mA, and the
largest segment currents in the maps are 0.79 mA and 1.16 mA.

The layer estimates above come from OpenROAD's PDNSim on R10's placement
with sign-off's cell powers, and are not sign-off figures.
