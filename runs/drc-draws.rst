DRC draws over the die
======================

The sign-off DRC deck checks a die of over 36 windows of 10 um on 36 of them or
a fifth, whichever is more: 59 of this die's 294 windows (21 x 14) in each
draw. ``signoff run --only drc --seed N`` draws others. These draws ran on the
routed layout of ``runs/signoff-02.rst`` and ``runs/release-1.0.rst`` (final
DEF sha256 ``d62e43eda0bd``, the same in every draw), with ``make drc-draws``
in the build of the checkout (seeds 1 to 40, two or three draws side by side,
4 threads each) and in the build of the closure run's clone (seeds 41 and
42), beside the closure run's own draw. Each draw took 484 to 635 s.
``make drc-windows`` (``flow/drc_windows.py``) maps each draw's clips to the
grid by the extent of their vias and counts the union.

Every draw passed with 0 markers. Each also reported between 91,986 and
104,481 markers in the 14 rules that stock blocks break too, which sign-off
does not judge.

.. list-table::
   :header-rows: 1

   * - draw
     - result
     - markers
     - windows
     - new
     - union
   * - closure run (default draw)
     - pass
     - 0
     - 59
     - 59
     - 59
   * - seed 1
     - pass
     - 0
     - 59
     - 45
     - 104
   * - seed 2
     - pass
     - 0
     - 59
     - 31
     - 135
   * - seed 3
     - pass
     - 0
     - 59
     - 28
     - 163
   * - seed 4
     - pass
     - 0
     - 59
     - 13
     - 176
   * - seed 5
     - pass
     - 0
     - 59
     - 14
     - 190
   * - seed 6
     - pass
     - 0
     - 59
     - 9
     - 199
   * - seed 7
     - pass
     - 0
     - 59
     - 6
     - 205
   * - seed 8
     - pass
     - 0
     - 59
     - 7
     - 212
   * - seed 9
     - pass
     - 0
     - 59
     - 6
     - 218
   * - seed 10
     - pass
     - 0
     - 59
     - 4
     - 222
   * - seed 11
     - pass
     - 0
     - 59
     - 1
     - 223
   * - seed 12
     - pass
     - 0
     - 59
     - 3
     - 226
   * - seed 13
     - pass
     - 0
     - 59
     - 4
     - 230
   * - seed 14
     - pass
     - 0
     - 59
     - 2
     - 232
   * - seed 15
     - pass
     - 0
     - 59
     - 3
     - 235
   * - seed 16
     - pass
     - 0
     - 59
     - 1
     - 236
   * - seed 17
     - pass
     - 0
     - 59
     - 1
     - 237
   * - seed 18
     - pass
     - 0
     - 59
     - 1
     - 238
   * - seed 19
     - pass
     - 0
     - 59
     - 0
     - 238
   * - seed 20
     - pass
     - 0
     - 59
     - 0
     - 238
   * - seed 21
     - pass
     - 0
     - 59
     - 1
     - 239
   * - seed 22
     - pass
     - 0
     - 59
     - 0
     - 239
   * - seed 23
     - pass
     - 0
     - 59
     - 3
     - 242
   * - seed 24
     - pass
     - 0
     - 59
     - 0
     - 242
   * - seed 25
     - pass
     - 0
     - 59
     - 1
     - 243
   * - seed 26
     - pass
     - 0
     - 59
     - 0
     - 243
   * - seed 27
     - pass
     - 0
     - 59
     - 0
     - 243
   * - seed 28
     - pass
     - 0
     - 59
     - 1
     - 244
   * - seed 29
     - pass
     - 0
     - 59
     - 0
     - 244
   * - seed 30
     - pass
     - 0
     - 59
     - 0
     - 244
   * - seed 31
     - pass
     - 0
     - 59
     - 3
     - 247
   * - seed 32
     - pass
     - 0
     - 59
     - 0
     - 247
   * - seed 33
     - pass
     - 0
     - 59
     - 2
     - 249
   * - seed 34
     - pass
     - 0
     - 59
     - 2
     - 251
   * - seed 35
     - pass
     - 0
     - 59
     - 0
     - 251
   * - seed 36
     - pass
     - 0
     - 59
     - 0
     - 251
   * - seed 37
     - pass
     - 0
     - 59
     - 0
     - 251
   * - seed 38
     - pass
     - 0
     - 59
     - 0
     - 251
   * - seed 39
     - pass
     - 0
     - 59
     - 0
     - 251
   * - seed 40
     - pass
     - 0
     - 59
     - 0
     - 251
   * - seed 41
     - pass
     - 0
     - 59
     - 0
     - 251
   * - seed 42
     - pass
     - 0
     - 59
     - 0
     - 251

::

   left (column, row): (0,0) (0,2) (0,3) (0,4) (0,5) (0,6) (0,7) (0,8)
   (0,9) (0,10) (0,11) (0,12) (1,0) (1,12) (1,13) (2,0) (3,0) (3,6) (3,9)
   (6,11) (6,13) (8,4) (14,2) (14,3) (14,4) (14,6) (14,7) (17,4) (17,8)
   (17,9) (19,12) (19,13) (20,0) (20,2) (20,4) (20,5) (20,6) (20,7) (20,8)
   (20,9) (20,10) (20,12) (20,13)
   logic cells in a window left: 0 to 41, 33 of 43 with none; in a window checked: 0 to 490, median 262

So 43 draws checked 251 of the 294 windows at least once, and 43 are left.
The new windows per draw fell from 45 in the second draw to one every two
draws over the last 18 (9 new windows in all). The windows left are those of
little content: 33 of the 43 hold no logic cell and none holds more than 41,
against a median of 262 in the windows checked. They lie over the SRAM
columns (PC banks on the west and east edges and at x 30 and 171 um, the
barrier banks at x 136 um, context A at the north edge), over the sensor, and
at the die's edges; over the macros, which have no layout in the kit, a window
holds only the power grid and the routing.

Over the last 18 draws the windows left fell from 52 to 43, about 1% a draw
for each. At that rate, bringing the expected count of windows left below one
would take some 350 further draws, about 13 hours at four draws side by side,
and the rate falls as the draws leave the emptiest windows last. The draws
stopped there. The windows left are listed above as (column, row), counted
from the south-west corner in windows of 9.95 um. The router's own check of
the detailed routes (0 violations, ``runs/signoff-02.rst``) covers every
window's wiring, but not the deck's rules.

Release 1.1: draws on the ECO's layout
--------------------------------------

The ECO of change request 1 (``runs/eco-01.rst``) changed 15 windows:
(4,3) (4,4) (5,3) (5,4) (6,3) (6,4) (6,5) (7,3) (7,4) (7,5) (8,3) (8,4) (8,5)
(9,3) (9,4), listed by ``make eco-windows`` in
``build/eco/reports/eco_windows.txt``. A draw's windows follow its seed, so
the draws of release 1.0 showed which seeds reach which of them. Seeds 5, 13
and 35 together reached 14 of the 15, and none of the 40 seeds reached (8,4),
which is one of the 43 windows left above. Those three seeds and seeds 43 to
49 ran on the ECO's layout (final DEF sha256 ``4c661342556f``), two side by
side at 4 threads each, each in 8 to 12 minutes, with ``signoff run --only
drc --seed N`` in the same form as ``make drc-draws``. The whole sign-off
run of ``runs/signoff-03.rst`` added its own draw.

Every draw passed with 0 markers. ``make drc-windows`` on them and on the
sign-off run's draw gave::

   drc-windows: wsched_eco1 pass 0 markers, 59 windows, 59 new, 59 of 294 covered, def 4c661342556f
   drc-windows: s13 pass 0 markers, 59 windows, 45 new, 104 of 294 covered, def 4c661342556f
   drc-windows: s35 pass 0 markers, 59 windows, 36 new, 140 of 294 covered, def 4c661342556f
   ...
   drc-windows: s5 pass 0 markers, 59 windows, 4 new, 222 of 294 covered, def 4c661342556f
   drc-windows: 222 of 294 windows checked, 72 left
   drc-windows: 14 of the 15 windows in build/eco/reports/eco_windows.txt checked, 1 left: (8,4)

The windows that the ECO left unchanged keep the draws of release 1.0 above.

Window (8,4) lies over the sensor, which obstructs M1 to M5, and holds no
logic cell. Its only change is the scan link from ``u_regs.droop_high_seen``
to the next flop of chain 4, which has to cross the sensor on M6 or above
because chain 4 passes no nearer than 29 um east of the register block. It
stays unchecked by the deck, for the reason the 43 windows above do: draws
reach the emptiest windows about once in a hundred. The router reported no
violation in it.

Release 1.2: draws on the spare layout
--------------------------------------

The spare stage (``runs/spares-01.rst``) changed 113 windows, listed by
``make spares-windows`` in ``build/spares/reports/eco_windows.txt``. Its tie
nets change each window's wire count, on which the draw's ranking rests, so
the seeds that reached release 1.1's windows draw others here, and a fresh
set of draws ran on the spare layout (final DEF sha256 ``3873d4bf50f7``):
seeds 1 to 28 with ``make drc-draws`` two side by side at 3 threads, and
seeds 46 to 61 two side by side at 4 threads, beside the sign-off runs of
``runs/signoff-04.rst``, whose draw counts too. Each draw took 504 to
1,039 s. The draws of seeds 29, 30, 62 and 63 were stopped unfinished to
free the cores for the release run, and are not counted.

Every draw passed with 0 markers. ``make drc-windows`` on the 45 draws gave::

   drc-windows: wsched_spares pass 0 markers, 59 windows, 59 new, 59 of 294 covered, def
        3873d4bf50f7
   drc-windows: s1 pass 0 markers, 59 windows, 45 new, 104 of 294 covered, def 3873d4bf50f7
   drc-windows: s10 pass 0 markers, 59 windows, 34 new, 138 of 294 covered, def 3873d4bf50f7
   drc-windows: s11 pass 0 markers, 59 windows, 19 new, 157 of 294 covered, def 3873d4bf50f7
   drc-windows: s12 pass 0 markers, 59 windows, 15 new, 172 of 294 covered, def 3873d4bf50f7
   drc-windows: s13 pass 0 markers, 59 windows, 13 new, 185 of 294 covered, def 3873d4bf50f7
   drc-windows: s14 pass 0 markers, 59 windows, 8 new, 193 of 294 covered, def 3873d4bf50f7
   drc-windows: s15 pass 0 markers, 59 windows, 12 new, 205 of 294 covered, def 3873d4bf50f7
   drc-windows: s16 pass 0 markers, 59 windows, 6 new, 211 of 294 covered, def 3873d4bf50f7
   drc-windows: s17 pass 0 markers, 59 windows, 5 new, 216 of 294 covered, def 3873d4bf50f7
   drc-windows: s18 pass 0 markers, 59 windows, 3 new, 219 of 294 covered, def 3873d4bf50f7
   drc-windows: s19 pass 0 markers, 59 windows, 2 new, 221 of 294 covered, def 3873d4bf50f7
   drc-windows: s2 pass 0 markers, 59 windows, 5 new, 226 of 294 covered, def 3873d4bf50f7
   drc-windows: s20 pass 0 markers, 59 windows, 0 new, 226 of 294 covered, def 3873d4bf50f7
   drc-windows: s21 pass 0 markers, 59 windows, 1 new, 227 of 294 covered, def 3873d4bf50f7
   drc-windows: s22 pass 0 markers, 59 windows, 1 new, 228 of 294 covered, def 3873d4bf50f7
   drc-windows: s23 pass 0 markers, 59 windows, 3 new, 231 of 294 covered, def 3873d4bf50f7
   drc-windows: s24 pass 0 markers, 59 windows, 2 new, 233 of 294 covered, def 3873d4bf50f7
   drc-windows: s25 pass 0 markers, 59 windows, 2 new, 235 of 294 covered, def 3873d4bf50f7
   drc-windows: s26 pass 0 markers, 59 windows, 0 new, 235 of 294 covered, def 3873d4bf50f7
   drc-windows: s27 pass 0 markers, 59 windows, 0 new, 235 of 294 covered, def 3873d4bf50f7
   drc-windows: s28 pass 0 markers, 59 windows, 1 new, 236 of 294 covered, def 3873d4bf50f7
   drc-windows: s3 pass 0 markers, 59 windows, 1 new, 237 of 294 covered, def 3873d4bf50f7
   drc-windows: s4 pass 0 markers, 59 windows, 3 new, 240 of 294 covered, def 3873d4bf50f7
   drc-windows: s46 pass 0 markers, 59 windows, 0 new, 240 of 294 covered, def 3873d4bf50f7
   drc-windows: s47 pass 0 markers, 59 windows, 4 new, 244 of 294 covered, def 3873d4bf50f7
   drc-windows: s48 pass 0 markers, 59 windows, 0 new, 244 of 294 covered, def 3873d4bf50f7
   drc-windows: s49 pass 0 markers, 59 windows, 2 new, 246 of 294 covered, def 3873d4bf50f7
   drc-windows: s5 pass 0 markers, 59 windows, 1 new, 247 of 294 covered, def 3873d4bf50f7
   drc-windows: s50 pass 0 markers, 59 windows, 0 new, 247 of 294 covered, def 3873d4bf50f7
   drc-windows: s51 pass 0 markers, 59 windows, 0 new, 247 of 294 covered, def 3873d4bf50f7
   drc-windows: s52 pass 0 markers, 59 windows, 0 new, 247 of 294 covered, def 3873d4bf50f7
   drc-windows: s53 pass 0 markers, 59 windows, 1 new, 248 of 294 covered, def 3873d4bf50f7
   drc-windows: s54 pass 0 markers, 59 windows, 0 new, 248 of 294 covered, def 3873d4bf50f7
   drc-windows: s55 pass 0 markers, 59 windows, 0 new, 248 of 294 covered, def 3873d4bf50f7
   drc-windows: s56 pass 0 markers, 59 windows, 0 new, 248 of 294 covered, def 3873d4bf50f7
   drc-windows: s57 pass 0 markers, 59 windows, 0 new, 248 of 294 covered, def 3873d4bf50f7
   drc-windows: s58 pass 0 markers, 59 windows, 0 new, 248 of 294 covered, def 3873d4bf50f7
   drc-windows: s59 pass 0 markers, 59 windows, 0 new, 248 of 294 covered, def 3873d4bf50f7
   drc-windows: s6 pass 0 markers, 59 windows, 0 new, 248 of 294 covered, def 3873d4bf50f7
   drc-windows: s60 pass 0 markers, 59 windows, 1 new, 249 of 294 covered, def 3873d4bf50f7
   drc-windows: s61 pass 0 markers, 59 windows, 0 new, 249 of 294 covered, def 3873d4bf50f7
   drc-windows: s7 pass 0 markers, 59 windows, 0 new, 249 of 294 covered, def 3873d4bf50f7
   drc-windows: s8 pass 0 markers, 59 windows, 0 new, 249 of 294 covered, def 3873d4bf50f7
   drc-windows: s9 pass 0 markers, 59 windows, 1 new, 250 of 294 covered, def 3873d4bf50f7
   drc-windows: 250 of 294 windows checked, 44 left
   drc-windows: left (column, row): (0,0) (0,1) (0,3) (0,4) (0,5) (0,6) (0,7) (0,8) (0,9) (0,10)
        (0,11) (1,0) (1,11) (1,12) (1,13) (2,0) (3,0) (3,2) (3,6) (3,8) (3,9) (3,10) (6,11) (6,13)
        (8,4) (14,2) (14,3) (14,4) (14,6) (14,7) (17,4) (17,9) (19,12) (19,13) (20,0) (20,2) (20,4)
        (20,5) (20,6) (20,7) (20,8) (20,9) (20,10) (20,13)
   drc-windows: 111 of the 113 windows in build/spares/reports/eco_windows.txt checked, 2 left:
        (0,1) (20,13)
   drc-windows: logic cells in a window left: 0 to 41, 31 of 44 with none; in a window checked: 0
        to 498, median 265

The draws reached 111 of the 113 changed windows and 250 of the die's 294.
Two changed windows are left. (0,1) holds cluster 14, at (6.2, 10.7) um on
the die's west edge just below PC0's macro. The window is mostly macro, which
the draws reach rarely, and no draw of this set reached it. (20,13), at the
die's north-east corner, holds cluster 13, which had to go there because the
four corner windows are all among those that no draw of release 1.0 reached
and the corner's sites need a cluster within 15 um. The router reported no
violation in either window, but the deck has not checked them.

Release 1.3: draws on the metal-only layout
-------------------------------------------

The metal-only stage (``runs/eco2-01.rst``) changed 20 windows, listed by
``make eco2-windows`` in ``build/eco2/reports/eco_windows.txt``:

::

   (1,2) (2,2) (3,2) (4,2) (4,3) (5,2) (5,3) (5,4) (6,2) (6,3) (6,4) (6,5)
   (7,3) (7,4) (7,5) (8,4) (8,5) (8,6) (9,5) (10,5)

Draws with seeds 1 to 10 ran first on a GDS whose used flops had other
instance names, which the GDS carries, and were set aside when the names
changed. The draws below all read the final GDS (md5 ``caa095a5``, DEF
sha256 ``4ebe7fcbe798``), two at a time on 3 threads each
(``make -j 2 drc-draws DRC_THREADS=3``), beside other jobs. Every draw
passed with 0 markers. With the sign-off run's own draw, ``make
drc-windows`` gave::

   drc-windows: wsched_eco2 pass 0 markers, 59 windows, 59 new, 59 of 294 covered, def 4ebe7fcbe798
   drc-windows: s1 pass 0 markers, 59 windows, 45 new, 104 of 294 covered, def 4ebe7fcbe798
   ...   (seeds 2 to 20, between 0 and 34 new windows each)
   drc-windows: s9 pass 0 markers, 59 windows, 2 new, 238 of 294 covered, def 4ebe7fcbe798
   drc-windows: 238 of 294 windows checked, 56 left
   drc-windows: 18 of the 20 windows in build/eco2/reports/eco_windows.txt checked, 2 left: (3,2) (8,4)

Draws with seeds 21 to 26 were stopped unfinished, to leave the machine to
the release run, and are not counted.

The two windows left hold one rerouted net each and no used spare.
(3,2) holds part of ``_000512_``, ring byte 1 bit 1, which the change routed
again to the frame register of write data bit 17; no draw of release 1.0 or
of release 1.2's 45 reached that window either. (8,4) lies over the sensor,
which obstructs M1 to M5, and holds part of ``eco2_alarm``, the raw alarm on
its way to the SENSOR sample and the EVENTS set, above M5, beside release
1.1's chain link; no draw of any release has reached it. The router reported
no violation in either window, but the deck has not checked them.

Release 1.6: draws on the compact level
---------------------------------------

The compact level's grid differs from release 1.5's in every window, so every
window of its die (20 x 14 windows of 9.76 x 9.30 um) counts as changed. The
28 windows of columns 0 and 19 hold the 0.6 um M9 edge pairs under the edge
bump pads. All draws read the routed layout of ``runs/compact-01.rst`` (GDS
md5 ``f5e29c84``, DEF sha256 ``54541956f6dd``), which the release 1.6.1 run
rebuilt byte for byte. Seeds 1 to 3 ran with the level (``runs/compact-01.rst``).
Seeds 4 to 28 ran in rounds of five draws side by side at three threads
each, on cores 0 to 14, each draw taking 758 to 958 s. Every draw passed
with 0 markers. ``make drc-windows`` with the level's settings gave, in seed
order:

.. list-table::
   :header-rows: 1

   * - draws
     - new windows, in seed order
     - covered
   * - sign-off run, seeds 1 to 3
     - 56, 41, 30, 25
     - 152
   * - seeds 4 to 8
     - 15, 10, 10, 12, 8
     - 207
   * - seeds 9 to 13
     - 4, 4, 2, 1, 3
     - 221
   * - seeds 14 to 18
     - 2, 2, 2, 0, 0
     - 227
   * - seeds 19 to 23
     - 0, 0, 0, 3, 4
     - 234
   * - seeds 24 to 28
     - 0, 1, 0, 2, 0
     - 237

Seeds 17 to 21 added no window, five draws in a row, which is where the draws
were to stop, since the edge windows were not all reached. The round of seeds
19 to 23 was already running then and the next round had started, and seeds 22
to 28 still added 10 windows. No draw was run after seed 28.

::

   drc-windows: s28 pass 0 markers, 56 windows, 0 new, 237 of 280 covered, def 54541956f6dd
   drc-windows: 237 of 280 windows checked, 43 left

Of the 28 edge-strap windows only (0,13) and (19,11) were drawn, so 26 stay
undrawn. The draws reached columns 0 and 19 only in those two windows, and
left most windows over the PC bank columns (columns 0, 3, 16 and 19) and over
the barrier stack (column 13) undrawn. Of the 43 windows left, 37 hold no logic cell and 37 lie over a
macro for more than half their area. The table lists what each holds. It is
written by ``make drc-window-contents`` with the level's settings
(``flow/drc_window_contents.py``) into
``build/compact/reports/drc_window_contents.rst`` and copied here. Straps are
the stripes of the power nets, without the M1 and M2 rails and the M3 fill
shapes. Cells are counted by their origin, and macros are not counted as
logic cells. Signal wire is the routed centre line of every signal and clock
net clipped to the window, by layer group.

.. list-table::
   :header-rows: 1

   * - window
     - macros
     - under macros
     - power straps
     - edge straps
     - logic cells
     - taps / fillers / decaps
     - signal wire, um (M1-M3 / M4-M5 / M6-M7 / M8-M9)
   * - (0,0)
     - ``u_lanes.g_pc_bank[0].u_pc_ram.u_macro`` fakeregfile_64x64, 5%
     - 5%
     - M9 VDD x1, M9 VSS x2, M8 VDD x2, M8 VSS x3, M7 VDD x2, M7 VSS x1, M6 VDD x1, M6 VSS x1, M5 VDD x2, M5 VSS x8
     - west VDD, VSS
     - 23
     - 16 / 888 / 0
     - 67 (42 / 25 / 0 / 0)
   * - (0,1)
     - ``u_lanes.g_pc_bank[0].u_pc_ram.u_macro`` fakeregfile_64x64, 67%
     - 67%
     - M9 VDD x1, M9 VSS x2, M8 VDD x3, M8 VSS x3, M7 VDD x2, M7 VSS x1, M6 VDD x2, M6 VSS x2, M5 VDD x6, M5 VSS x6
     - west VDD, VSS
     - 0
     - 0 / 0 / 0
     - 9 (0 / 9 / 0 / 0)
   * - (0,2)
     - ``u_lanes.g_pc_bank[0].u_pc_ram.u_macro`` fakeregfile_64x64, 67%
     - 67%
     - M9 VDD x1, M9 VSS x2, M8 VDD x4, M8 VSS x3, M7 VDD x2, M7 VSS x1, M6 VDD x2, M6 VSS x2, M5 VDD x6, M5 VSS x6
     - west VDD, VSS
     - 0
     - 0 / 0 / 0
     - 9 (0 / 9 / 0 / 0)
   * - (0,3)
     - | ``u_lanes.g_pc_bank[0].u_pc_ram.u_macro`` fakeregfile_64x64, 63%
       | ``u_lanes.g_pc_bank[1].u_pc_ram.u_macro`` fakeregfile_64x64, 3%
     - 66%
     - M9 VDD x1, M9 VSS x2, M8 VDD x4, M8 VSS x3, M7 VDD x2, M7 VSS x1, M6 VDD x2, M6 VSS x1, M5 VDD x6, M5 VSS x6
     - west VDD, VSS
     - 0
     - 0 / 0 / 0
     - 9 (0 / 9 / 0 / 0)
   * - (0,4)
     - ``u_lanes.g_pc_bank[1].u_pc_ram.u_macro`` fakeregfile_64x64, 67%
     - 67%
     - M9 VDD x1, M9 VSS x2, M8 VDD x4, M8 VSS x3, M7 VDD x2, M7 VSS x1, M6 VDD x2, M6 VSS x2, M5 VDD x6, M5 VSS x6
     - west VDD, VSS
     - 0
     - 0 / 0 / 0
     - 14 (0 / 7 / 6 / 0)
   * - (0,5)
     - ``u_lanes.g_pc_bank[1].u_pc_ram.u_macro`` fakeregfile_64x64, 67%
     - 67%
     - M9 VDD x1, M9 VSS x2, M8 VDD x3, M8 VSS x3, M7 VDD x2, M7 VSS x1, M6 VDD x2, M6 VSS x2, M5 VDD x6, M5 VSS x6
     - west VDD, VSS
     - 0
     - 0 / 0 / 0
     - 209 (0 / 57 / 152 / 0)
   * - (0,6)
     - | ``u_lanes.g_pc_bank[1].u_pc_ram.u_macro`` fakeregfile_64x64, 64%
       | ``u_lanes.g_pc_bank[2].u_pc_ram.u_macro`` fakeregfile_64x64, 2%
     - 66%
     - M9 VDD x1, M9 VSS x2, M8 VDD x3, M8 VSS x4, M7 VDD x2, M7 VSS x1, M6 VDD x2, M6 VSS x2, M5 VDD x6, M5 VSS x6
     - west VDD, VSS
     - 0
     - 0 / 0 / 0
     - 11 (0 / 1 / 10 / 0)
   * - (0,7)
     - ``u_lanes.g_pc_bank[2].u_pc_ram.u_macro`` fakeregfile_64x64, 67%
     - 67%
     - M9 VDD x1, M9 VSS x2, M8 VDD x3, M8 VSS x4, M7 VDD x2, M7 VSS x1, M6 VDD x1, M6 VSS x1, M5 VDD x6, M5 VSS x6
     - west VDD, VSS
     - 0
     - 0 / 0 / 0
     - 11 (0 / 1 / 10 / 0)
   * - (0,8)
     - ``u_lanes.g_pc_bank[2].u_pc_ram.u_macro`` fakeregfile_64x64, 67%
     - 67%
     - M9 VDD x1, M9 VSS x2, M8 VDD x3, M8 VSS x4, M7 VDD x2, M7 VSS x1, M6 VDD x2, M6 VSS x2, M5 VDD x6, M5 VSS x6
     - west VDD, VSS
     - 0
     - 0 / 0 / 0
     - 0 (0 / 0 / 0 / 0)
   * - (0,9)
     - | ``u_lanes.g_pc_bank[2].u_pc_ram.u_macro`` fakeregfile_64x64, 66%
       | ``u_lanes.g_pc_bank[3].u_pc_ram.u_macro`` fakeregfile_64x64, 1%
     - 66%
     - M9 VDD x1, M9 VSS x2, M8 VDD x3, M8 VSS x4, M7 VDD x2, M7 VSS x1, M6 VDD x2, M6 VSS x2, M5 VDD x6, M5 VSS x6
     - west VDD, VSS
     - 0
     - 0 / 0 / 0
     - 0 (0 / 0 / 0 / 0)
   * - (0,10)
     - ``u_lanes.g_pc_bank[3].u_pc_ram.u_macro`` fakeregfile_64x64, 67%
     - 67%
     - M9 VDD x1, M9 VSS x2, M8 VDD x4, M8 VSS x3, M7 VDD x2, M7 VSS x1, M6 VDD x2, M6 VSS x2, M5 VDD x6, M5 VSS x6
     - west VDD, VSS
     - 0
     - 0 / 0 / 0
     - 0 (0 / 0 / 0 / 0)
   * - (0,11)
     - ``u_lanes.g_pc_bank[3].u_pc_ram.u_macro`` fakeregfile_64x64, 67%
     - 67%
     - M9 VDD x1, M9 VSS x2, M8 VDD x4, M8 VSS x3, M7 VDD x2, M7 VSS x1, M6 VDD x1, M6 VSS x2, M5 VDD x6, M5 VSS x6
     - west VDD, VSS
     - 0
     - 0 / 0 / 0
     - 0 (0 / 0 / 0 / 0)
   * - (0,12)
     - ``u_lanes.g_pc_bank[3].u_pc_ram.u_macro`` fakeregfile_64x64, 67%
     - 67%
     - M9 VDD x1, M9 VSS x2, M8 VDD x4, M8 VSS x3, M7 VDD x2, M7 VSS x1, M6 VDD x2, M6 VSS x2, M5 VDD x6, M5 VSS x6
     - west VDD, VSS
     - 0
     - 0 / 0 / 0
     - 0 (0 / 0 / 0 / 0)
   * - (3,2)
     - ``u_lanes.g_pc_bank[4].u_pc_ram.u_macro`` fakeregfile_64x64, 86%
     - 86%
     - M9 VDD x2, M9 VSS x1, M8 VDD x4, M8 VSS x3, M7 VDD x2, M7 VSS x2, M6 VDD x2, M6 VSS x2, M5 VDD x8, M5 VSS x7
     - none
     - 0
     - 0 / 0 / 0
     - 890 (44 / 111 / 736 / 0)
   * - (3,6)
     - | ``u_lanes.g_pc_bank[5].u_pc_ram.u_macro`` fakeregfile_64x64, 82%
       | ``u_lanes.g_pc_bank[6].u_pc_ram.u_macro`` fakeregfile_64x64, 2%
     - 85%
     - M9 VDD x2, M9 VSS x1, M8 VDD x3, M8 VSS x4, M7 VDD x2, M7 VSS x2, M6 VDD x2, M6 VSS x2, M5 VDD x8, M5 VSS x7
     - none
     - 0
     - 0 / 0 / 0
     - 869 (18 / 125 / 726 / 0)
   * - (3,9)
     - | ``u_lanes.g_pc_bank[6].u_pc_ram.u_macro`` fakeregfile_64x64, 84%
       | ``u_lanes.g_pc_bank[7].u_pc_ram.u_macro`` fakeregfile_64x64, 1%
     - 85%
     - M9 VDD x2, M9 VSS x1, M8 VDD x3, M8 VSS x4, M7 VDD x2, M7 VSS x2, M6 VDD x2, M6 VSS x2, M5 VDD x8, M5 VSS x7
     - none
     - 0
     - 0 / 0 / 0
     - 1,402 (99 / 258 / 1,045 / 0)
   * - (3,12)
     - ``u_lanes.g_pc_bank[7].u_pc_ram.u_macro`` fakeregfile_64x64, 86%
     - 86%
     - M9 VDD x2, M9 VSS x1, M8 VDD x4, M8 VSS x3, M7 VDD x2, M7 VSS x2, M6 VDD x2, M6 VSS x2, M5 VDD x8, M5 VSS x7
     - none
     - 0
     - 0 / 0 / 0
     - 652 (7 / 133 / 512 / 0)
   * - (5,13)
     - ``u_intake.u_ctxa_ram.u_macro`` fakeregfile_64x64, 22%
     - 22%
     - M9 VDD x2, M9 VSS x2, M8 VDD x3, M8 VSS x3, M7 VDD x2, M7 VSS x1, M6 VDD x1, M6 VSS x1, M5 VDD x5, M5 VSS x4
     - none
     - 76
     - 26 / 288 / 0
     - 246 (163 / 60 / 23 / 0)
   * - (7,4)
     - ``u_throttle.u_sensor`` droop_temp_sensor, 61%
     - 61%
     - M9 VDDS x1, M9 VSS x1, M8 VDDS x1, M8 VSS x2, M7 VDDS x1, M7 VSS x1, M6 VDD x2, M6 VSS x2, M5 VDD x1, M5 VSS x1
     - none
     - 16
     - 35 / 106 / 0
     - 1,131 (173 / 271 / 687 / 0)
   * - (8,11)
     - ``u_intake.u_ib_ram_lo.u_macro`` fakeregfile_64x64, 78%
     - 78%
     - M9 VDD x2, M9 VSS x2, M8 VDD x4, M8 VSS x3, M7 VDD x2, M7 VSS x2, M6 VDD x1, M6 VSS x2, M5 VDD x7, M5 VSS x7
     - none
     - 0
     - 35 / 0 / 0
     - 1,302 (16 / 327 / 958 / 0)
   * - (8,12)
     - ``u_intake.u_ib_ram_lo.u_macro`` fakeregfile_64x64, 78%
     - 78%
     - M9 VDD x2, M9 VSS x2, M8 VDD x4, M8 VSS x3, M7 VDD x2, M7 VSS x2, M6 VDD x2, M6 VSS x2, M5 VDD x7, M5 VSS x7
     - none
     - 0
     - 34 / 0 / 0
     - 854 (53 / 175 / 627 / 0)
   * - (8,13)
     - ``u_intake.u_ib_ram_lo.u_macro`` fakeregfile_64x64, 36%
     - 36%
     - M9 VDD x2, M9 VSS x2, M8 VDD x3, M8 VSS x3, M7 VDD x2, M7 VSS x2, M6 VDD x1, M6 VSS x1, M5 VDD x7, M5 VSS x7
     - none
     - 0
     - 26 / 0 / 0
     - 248 (18 / 144 / 85 / 0)
   * - (11,13)
     - ``u_intake.u_ib_ram_hi.u_macro`` fakeregfile_64x64, 36%
     - 36%
     - M9 VDD x2, M9 VSS x1, M8 VDD x3, M8 VSS x3, M7 VDD x1, M7 VSS x2, M6 VDD x1, M6 VSS x1, M5 VDD x7, M5 VSS x8
     - none
     - 3
     - 26 / 23 / 0
     - 943 (29 / 436 / 478 / 0)
   * - (13,1)
     - ``u_barrier.g_bar_bank[0].u_bar_ram.u_macro`` fakeram_256x64, 100%
     - 100%
     - M9 VDD x2, M9 VSS x2, M8 VDD x3, M8 VSS x3, M7 VDD x2, M7 VSS x2, M6 VDD x2, M6 VSS x2, M5 VDD x9, M5 VSS x9
     - none
     - 0
     - 0 / 0 / 0
     - 999 (0 / 99 / 900 / 0)
   * - (13,2)
     - ``u_barrier.g_bar_bank[0].u_bar_ram.u_macro`` fakeram_256x64, 100%
     - 100%
     - M9 VDD x2, M9 VSS x2, M8 VDD x4, M8 VSS x3, M7 VDD x2, M7 VSS x2, M6 VDD x2, M6 VSS x2, M5 VDD x9, M5 VSS x9
     - none
     - 0
     - 0 / 0 / 0
     - 382 (0 / 9 / 373 / 0)
   * - (13,3)
     - ``u_barrier.g_bar_bank[0].u_bar_ram.u_macro`` fakeram_256x64, 100%
     - 100%
     - M9 VDD x2, M9 VSS x2, M8 VDD x4, M8 VSS x3, M7 VDD x2, M7 VSS x2, M6 VDD x2, M6 VSS x1, M5 VDD x9, M5 VSS x9
     - none
     - 0
     - 0 / 0 / 0
     - 391 (0 / 10 / 381 / 0)
   * - (13,4)
     - ``u_barrier.g_bar_bank[0].u_bar_ram.u_macro`` fakeram_256x64, 100%
     - 100%
     - M9 VDD x2, M9 VSS x2, M8 VDD x4, M8 VSS x3, M7 VDD x2, M7 VSS x2, M6 VDD x2, M6 VSS x2, M5 VDD x9, M5 VSS x9
     - none
     - 0
     - 0 / 0 / 0
     - 919 (0 / 25 / 894 / 0)
   * - (13,6)
     - ``u_barrier.g_bar_bank[1].u_bar_ram.u_macro`` fakeram_256x64, 100%
     - 100%
     - M9 VDD x2, M9 VSS x2, M8 VDD x3, M8 VSS x4, M7 VDD x2, M7 VSS x2, M6 VDD x2, M6 VSS x2, M5 VDD x9, M5 VSS x9
     - none
     - 0
     - 0 / 0 / 0
     - 1,003 (0 / 92 / 910 / 0)
   * - (13,7)
     - ``u_barrier.g_bar_bank[1].u_bar_ram.u_macro`` fakeram_256x64, 100%
     - 100%
     - M9 VDD x2, M9 VSS x2, M8 VDD x3, M8 VSS x4, M7 VDD x2, M7 VSS x2, M6 VDD x1, M6 VSS x1, M5 VDD x9, M5 VSS x9
     - none
     - 0
     - 0 / 0 / 0
     - 1,088 (0 / 133 / 955 / 0)
   * - (16,5)
     - ``u_lanes.g_pc_bank[13].u_pc_ram.u_macro`` fakeregfile_64x64, 86%
     - 86%
     - M9 VDD x2, M9 VSS x2, M8 VDD x3, M8 VSS x3, M7 VDD x1, M7 VSS x2, M6 VDD x2, M6 VSS x2, M5 VDD x8, M5 VSS x7
     - none
     - 0
     - 0 / 0 / 0
     - 1,196 (19 / 176 / 1,002 / 0)
   * - (19,0)
     - ``u_lanes.g_pc_bank[8].u_pc_ram.u_macro`` fakeregfile_64x64, 5%
     - 5%
     - M9 VDD x1, M9 VSS x1, M8 VDD x2, M8 VSS x3, M7 VDD x1, M7 VSS x1, M6 VDD x1, M6 VSS x1, M5 VDD x1, M5 VSS x7
     - east VDD, VSS
     - 26
     - 16 / 855 / 0
     - 132 (48 / 85 / 0 / 0)
   * - (19,1)
     - ``u_lanes.g_pc_bank[8].u_pc_ram.u_macro`` fakeregfile_64x64, 67%
     - 67%
     - M9 VDD x1, M9 VSS x1, M8 VDD x3, M8 VSS x3, M7 VDD x1, M7 VSS x1, M6 VDD x2, M6 VSS x2, M5 VDD x6, M5 VSS x6
     - east VDD, VSS
     - 0
     - 0 / 0 / 0
     - 81 (0 / 42 / 39 / 0)
   * - (19,2)
     - ``u_lanes.g_pc_bank[8].u_pc_ram.u_macro`` fakeregfile_64x64, 67%
     - 67%
     - M9 VDD x1, M9 VSS x1, M8 VDD x4, M8 VSS x3, M7 VDD x1, M7 VSS x1, M6 VDD x2, M6 VSS x2, M5 VDD x6, M5 VSS x6
     - east VDD, VSS
     - 0
     - 0 / 0 / 0
     - 70 (0 / 37 / 33 / 0)
   * - (19,3)
     - | ``u_lanes.g_pc_bank[8].u_pc_ram.u_macro`` fakeregfile_64x64, 63%
       | ``u_lanes.g_pc_bank[9].u_pc_ram.u_macro`` fakeregfile_64x64, 3%
     - 66%
     - M9 VDD x1, M9 VSS x1, M8 VDD x4, M8 VSS x3, M7 VDD x1, M7 VSS x1, M6 VDD x2, M6 VSS x1, M5 VDD x6, M5 VSS x6
     - east VDD, VSS
     - 0
     - 0 / 0 / 0
     - 24 (1 / 11 / 13 / 0)
   * - (19,4)
     - ``u_lanes.g_pc_bank[9].u_pc_ram.u_macro`` fakeregfile_64x64, 67%
     - 67%
     - M9 VDD x1, M9 VSS x1, M8 VDD x4, M8 VSS x3, M7 VDD x1, M7 VSS x1, M6 VDD x2, M6 VSS x2, M5 VDD x6, M5 VSS x6
     - east VDD, VSS
     - 0
     - 0 / 0 / 0
     - 63 (0 / 20 / 42 / 0)
   * - (19,5)
     - ``u_lanes.g_pc_bank[9].u_pc_ram.u_macro`` fakeregfile_64x64, 67%
     - 67%
     - M9 VDD x1, M9 VSS x1, M8 VDD x3, M8 VSS x3, M7 VDD x1, M7 VSS x1, M6 VDD x2, M6 VSS x2, M5 VDD x6, M5 VSS x6
     - east VDD, VSS
     - 0
     - 0 / 0 / 0
     - 104 (3 / 35 / 66 / 0)
   * - (19,6)
     - | ``u_lanes.g_pc_bank[9].u_pc_ram.u_macro`` fakeregfile_64x64, 64%
       | ``u_lanes.g_pc_bank[10].u_pc_ram.u_macro`` fakeregfile_64x64, 2%
     - 66%
     - M9 VDD x1, M9 VSS x1, M8 VDD x3, M8 VSS x4, M7 VDD x1, M7 VSS x1, M6 VDD x2, M6 VSS x2, M5 VDD x6, M5 VSS x6
     - east VDD, VSS
     - 0
     - 0 / 0 / 0
     - 20 (0 / 7 / 13 / 0)
   * - (19,7)
     - ``u_lanes.g_pc_bank[10].u_pc_ram.u_macro`` fakeregfile_64x64, 67%
     - 67%
     - M9 VDD x1, M9 VSS x1, M8 VDD x3, M8 VSS x4, M7 VDD x1, M7 VSS x1, M6 VDD x1, M6 VSS x1, M5 VDD x6, M5 VSS x6
     - east VDD, VSS
     - 0
     - 0 / 0 / 0
     - 54 (1 / 20 / 33 / 0)
   * - (19,8)
     - ``u_lanes.g_pc_bank[10].u_pc_ram.u_macro`` fakeregfile_64x64, 67%
     - 67%
     - M9 VDD x1, M9 VSS x1, M8 VDD x3, M8 VSS x4, M7 VDD x1, M7 VSS x1, M6 VDD x2, M6 VSS x2, M5 VDD x6, M5 VSS x6
     - east VDD, VSS
     - 0
     - 0 / 0 / 0
     - 57 (1 / 17 / 39 / 0)
   * - (19,9)
     - | ``u_lanes.g_pc_bank[10].u_pc_ram.u_macro`` fakeregfile_64x64, 66%
       | ``u_lanes.g_pc_bank[11].u_pc_ram.u_macro`` fakeregfile_64x64, 1%
     - 66%
     - M9 VDD x1, M9 VSS x1, M8 VDD x3, M8 VSS x4, M7 VDD x1, M7 VSS x1, M6 VDD x2, M6 VSS x2, M5 VDD x6, M5 VSS x6
     - east VDD, VSS
     - 0
     - 0 / 0 / 0
     - 73 (7 / 23 / 42 / 0)
   * - (19,10)
     - ``u_lanes.g_pc_bank[11].u_pc_ram.u_macro`` fakeregfile_64x64, 67%
     - 67%
     - M9 VDD x1, M9 VSS x1, M8 VDD x4, M8 VSS x3, M7 VDD x1, M7 VSS x1, M6 VDD x2, M6 VSS x2, M5 VDD x6, M5 VSS x6
     - east VDD, VSS
     - 0
     - 0 / 0 / 0
     - 102 (2 / 39 / 61 / 0)
   * - (19,12)
     - ``u_lanes.g_pc_bank[11].u_pc_ram.u_macro`` fakeregfile_64x64, 67%
     - 67%
     - M9 VDD x1, M9 VSS x1, M8 VDD x4, M8 VSS x3, M7 VDD x1, M7 VSS x1, M6 VDD x2, M6 VSS x2, M5 VDD x6, M5 VSS x6
     - east VDD, VSS
     - 0
     - 0 / 0 / 0
     - 85 (2 / 31 / 52 / 0)
   * - (19,13)
     - ``u_lanes.g_pc_bank[11].u_pc_ram.u_macro`` fakeregfile_64x64, <1%
     - <1%
     - M9 VDD x1, M9 VSS x1, M8 VDD x3, M8 VSS x3, M7 VDD x1, M7 VSS x1, M6 VDD x1, M6 VSS x1, M5 VDD x1, M5 VSS x1
     - east VDD, VSS
     - 23
     - 18 / 985 / 0
     - 102 (46 / 56 / 0 / 0)

Of the 43 windows left, 26 hold an edge strap, 37 hold no logic cell and 37
lie over a macro for more than half their area.

The router reported no violation in any of these windows, and the deck has
not checked them. Over the PC banks a window holds the grid, the bank's pins
and the wire that crosses on M4 to M7, and at the edges the M9 pairs with
their M8 vias. The grid there is drawn by the same rules as in the windows
that were checked.
