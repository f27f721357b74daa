Probe cp02, runs e04 to e07 and t04: the partition's clock checks by an ECO
============================================================================

The partition's own clock check missed twice on the layout of runs s08 to
s14 (rc8): the ``cclk`` tree reached 315.8 ps at SS against 300, at the
pattern memories ``g_part[4]`` and ``[5]``, and the ``hclk`` lag at the
crossing registers reached 48.6 ps at SS against 0 to 40, with 1,206 pairs
over 40 (probe cp01). Run p02 had shown that a change to the tree before
routing moves the whole routed tree. These runs make the change on the
routed partition instead, as an ECO stage that swaps clock cells and moves
no other wire (``flow/fcu_port/eco_table.tcl``, run by ``flow/eco.tcl``).

Probe cp02: where the tree's time goes, and a search
----------------------------------------------------

Timing sessions of rc8's routed partition with the parasitics of its
sign-off run, one corner a session, clock arrivals without derates as the
clock check takes them.

- The clock path to ``g_part[4]`` runs through the four cells of the root
  delay chain (96 ps at SS), five tree buffers and ``clkbuf_4_1__f_cclk``, a
  ``BUFx6f`` driving 27.2 fF with a 55 ps slew. Its two memory buffers stand
  55 um from it, and the memory buffer's stage takes 58 ps (42 ps at the
  other memories). Every cell on that path is SLVT already, so only a larger
  cell makes it faster. ``BUFx12f`` there and on the two memory buffers brings
  ``g_part[4]`` and ``[5]`` to 300.7 and 300.1 ps; a larger cell than
  ``BUFx12f`` at ``clkbuf_4_1__f_cclk`` is slower again (BUFx16f 307.0,
  BUFx24 310.3 ps alone).
- The pairs over 40 ps fall into three groups with disjoint clock paths:
  ``part_data`` (hclk, behind the part gate) against the write data copies
  (cclk, behind the two row gates); the record's ``entry_data`` (hclk, four
  entry gates) against ``transfer_data`` (cclk, behind the transfer gate);
  and ``offset`` and ``part_addr`` against registers under
  ``clkbuf_4_0__f_cclk`` and ``clkbuf_4_1__f_cclk``. The lowest pairs
  (8.7 ps at FF) are the phase sample and ``part_addr`` against registers
  under ``clkbuf_4_1__f_cclk``.
- Each clock cell on the clock paths of the 1,632 crossing pairs and of the
  memories (179 cells) was swapped to each other threshold flavour in turn,
  and every arrival below it read at the three corners. A flavour step moves
  a stage about three times as much at SS as at FF (root delay cell L to
  SLVT: -7.2 / -3.9 / -2.3 ps at SS / TT / FF).
- The same 1,632 pairs were read in rc8's flat session in each of the four
  partitions. Flat, the lag is 7.6 to 16.4 ps lower than in the partition
  alone at SS and 8.2 to 16.0 ps lower at FF. The partition's window of 0 to
  40 ps and flat timing's window of 0 to 40 therefore ask for about 16 to 40
  ps in the partition at FF, where the lowest pair reads 8.7 ps, while the
  same pair reads 24.4 ps at SS. Shifting that pair by 8 ps at FF with a
  flavour step shifts it by about 24 ps at SS, past 40. So no set of flavour
  swaps closes flat timing's low end at FF; the search kept it no worse than
  rc8's -7.3 ps.
- A search (simulated annealing, then dropping every swap whose removal
  cost nothing) over those flavours, with the three larger cells fixed and
  the root delay cell made SLVT, found 17 flavour swaps that put the
  partition's lag at 20.5 to 37.7 / 16.1 to 34.7 / 10.8 to 36.6 ps and the
  flat lag, estimated with the offsets above, at 4.1 to 30.1 / 2.8 to 22.8
  / -5.3 to 28.3 ps, with the memories at 296.8 ps or less.

Runs e04 to e07: the ECO on the routed partition
------------------------------------------------

Each run rebuilt the ECO stage and the finish of rc8's partition in a work
folder at eight threads, ran sign-off's parasitics check alone on the
result, and ran the project's clock check (``scripts/clock_tree.tcl``) with
those parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Table
     - cclk tree, SS (300)
     - lag SS / TT / FF (0 to 40)
     - Finding
   * - e04
     - the search's set (3 larger cells, 18 flavours)
     - 300.6 ps at ``g_part[7]``
     - 15.6 to 37.8 / 11.5 to 34.8 / 6.4 to 36.7
     - moving ``clkbuf_4_1__f_cclk`` 3.8 um routed its input net again, which
       feeds ``clkbuf_4_0__f_cclk`` too: ``g_part[7]`` came 4 ps later than
       estimated
   * - e05
     - e04 and ``clkbuf_4_0__f_cclk`` SLVT
     - 298.7 ps
     - 16.0 to 41.8 / 11.9 to 34.8 / 6.8 to 36.7
     - the registers under ``clkbuf_4_0__f_cclk`` came 6.5 ps earlier too:
       ``offset[4]`` against ``g_part[2].part_addr[5]`` 41.8 ps
   * - e06
     - e05 and its three leaves LVT
     - 298.8 ps
     - 15.9 to 37.9 / 11.8 to 34.8 / 6.8 to 36.7
     - passes, but ``clkbuf_leaf_35_cclk`` (RVT in the search's set) clocks
       the launch of the record transfer gate's enable, which fell from
       +12.1 to +6.6 ps of setup at SS
   * - e07
     - e06 with ``clkbuf_leaf_35_cclk`` as built (the committed table)
     - 298.8 ps at ``g_part[4]``
     - 19.5 to 37.9 / 12.2 to 34.8 / 7.1 to 36.7
     - passes at every corner
   * - rc9
     - the committed table, from an empty build folder
     - see below
     - see below
     -

The router left no violation in any run and placed the three larger
buffers at most 3.8 um from where they stood. In e07, timed with the same
parasitics and the partition's constraints:

- setup at SS: +12.3 ps, the write data copies into ``g_part[2]``
  (before: +12.1 ps at the record transfer gate's enable; the copies had
  +26.6). The copies' trees are slower and ``g_part[2]``, ``[3]``, ``[6]``
  and ``[7]`` are clocked 6.5 ps earlier, which takes about 14 ps from that
  class;
- hold: +15.9 ps in func and +9.8 ps in shift at FF (+15.2 and +12.7 before),
  +26.9 and +21.1 ps at TT.

The detailed router reported ``DRT-9970`` (metal near the die's edge where
the partition abuts, first on ``scan_in[5]`` on M5) in the ECO; the
partition's route had not. The sign-off DRC runs of rc9 judge it.

Run t04: the ``tool:`` rows again
---------------------------------

``signoff run signoff/fcu_top.toml --only parasitics,electrical`` on rc8's
top with sign-off 1.6d, 336 s, as asked again after the change to the
sign-off help. Both checks fail as before, on the 4,176 abutted nets without
parasitics and the 4,196 abutted pins without a buffer; the other 12
electrical items pass. The rows stay open as ``tool:`` rows.

Run rc9: the whole flow and sign-off from an empty folder
---------------------------------------------------------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` of commit ``0ff4f0a`` in
a clean clone with an empty build folder. Its partition is e07's, byte for
byte, and its sign-off s16 gives SIGNOFF PASS: setup +18.7 ps (func, SS;
s14 had +17.1), hold +9.8 ps (shift, FF; +12.7), IR 1.09%, clock-pin slew
30.4 ps, mutants 26 of 30 and 16 of 20, DRC and LVS pass. The partition's
own clock check with s16's parasitics reads as e07 at every corner.

The top is now built again when the partition's views change (commit
``7c0418e``; before, its placement, tree and routing stages were kept,
since only its floorplan counted the views). In that build:

- the flow's own timing of the top missed by 4.2 ps at SS on the path into
  the hclk reset hand-over's falling-edge register (the landing run c15
  failed its top gate on it). An RVT buffer on that data net in SLVT gives
  +12.4 ps (commit ``cab7743``; c16 then passed 9 of 9);
- the top's tree gave the hand-over's tap five pads, not six, and with the
  three nearest in SLVT (the top's ECO table since e01) the hand-over lagged
  by 60.2 ps at SS (a flat clock check of that top, run by hand on rc9's databases and the parasitics of its first, stopped top sign-off). In a
  timing session of rc9's top with sign-off's parasitics: every pad RVT
  22.4 / 10.2 / 4.4 ps at SS / TT / FF, only the nearest SLVT 39.3 / 19.1 /
  9.6, only the third nearest SLVT 33.0 / 15.9 / 7.5, which the table now
  takes (commit ``d5b1df5``).

rc9 was stopped after s16, while the top's first sign-off ran; the clone
moved to ``d5b1df5``, which changes only the top's ECO table, and ran
``make signoff-top``, ``make own-checks`` and ``make xcheck`` (the top's
ECO stage and finish were redone, nothing else). s17, the top's sign-off:
SIGNOFF OPEN, open only on its two ``tool:`` rows, 54 minutes of DRC
included: setup +15.6 ps (func, SS; s15 had +9.5), hold +4.3 ps (shift, FF;
+3.7), IR 0.42% at 775.5 mW, clock-pin slew 39.9 ps, mutants 27 of 30 and
18 of 20, DRC and LVS pass, coverage 100% of lines and branches. Both runs
used ``--record``; ``runs/signoff.csv`` holds their figures.

The own checks at ``d5b1df5`` (run k02), against rc8 (k01):

.. list-table::
   :header-rows: 1

   * - Check
     - rc8
     - rc9
   * - partition cclk tree, SS (300)
     - 315.8 ps
     - 298.8 ps
   * - partition hclk lag, SS / TT / FF (0 to 40)
     - 20.4 to 48.6 / 14.7 to 44.1 / 8.7 to 42.2
     - 19.5 to 37.9 / 12.2 to 34.8 / 7.1 to 36.7
   * - flat hclk lag at the crossing registers (0 to 40)
     - +4.0 to 41.0 / +1.4 to 32.2 / -7.3 to 34.0
     - +12.7 to 41.7 / +5.8 to 32.0 / -2.5 to 35.1
   * - flat cclk and hclk insertion, SS (650, 760)
     - 644.8, 662.6 ps
     - 620.9, 644.0 ps
   * - skew across the hierarchy, SS (120)
     - 105.2, 106.6 ps
     - 88.8, 86.6 ps
   * - flat func setup at SS
     - -32.8 ps, 53 endpoints, TNS -366
     - -28.7 ps, 381 endpoints, TNS -1,615
   * - flat hold, func / shift at SS / TT / FF
     - +49.7 / +31.4 / +15.2, +22.5 / +12.4 / +3.6
     - +51.9 / +32.2 / +15.9, +19.5 / +13.3 / +4.3
   * - hold buffers, partition / top, with TT hold func and shift
     - 5.83% (+31.3, +23.9) / 2.67% (+31.4, +12.4)
     - 5.83% (+26.9, +21.1) / 2.23% (+32.2, +13.3)
   * - SLVT share, partition / top / flat (35%)
     - 9.5 / 20.7 / 10.7%
     - 9.5 / 22.8 / 10.9%
   * - scan shift
     - whole in 8 and 34 chains
     - whole in 8 and 34 chains

``make own-checks`` fails, as it should, on the flat lag and flat setup;
``make xcheck`` passes. The flat figures of k02 equal those of an earlier
session of the same databases and parasitics.

The high end of the flat lag at SS is now u_port2's own reset hand-over
(``cc_rst_hclk`` against ``cc_rst_fall``, 37.9 ps in the partition alone);
the low end at FF is still u_port3's phase sample. The flat setup miss at SS
is still the record transfer gate's enable (-28.7 ps), and the copies' paths
into the pattern memories, which lost about 14 ps to the ECO in the
partition (+12.3 ps alone), now miss flat as well: 381 endpoints against 53.

The hclk lag at the partition pins, read in a timing session of rc9's top
with sign-off's parasitics (the views of s16): 138.5 to 153.7 ps at SS,
101.8 to 106.7 at TT and 76.6 to 82.1 at FF (128 to 150, 89 to 113, 70 to
89). u_port2 reads 153.7 ps at SS, over its window: the rebuilt top moved
the pin lags by up to 5.8 ps, and the top's ECO entries for the pin lags
were chosen on rc5's layout (e02, e03). rc8 read 135.5 to 147.9 ps.

Probe pl01, not built: in the same session of rc9's top, ``u_port2``'s
``cclk`` path has no pads, and its trunk leaf ``cclk_trunk_leaf2``
(``INVx13``, SLVT) in RVT brings that pin to 147.9 / 102.4 / 79.2 ps at SS /
TT / FF, inside every window (LVT: 152.4 ps at SS; ``cclk_trunk_split2w`` in
LVT: 148.2 ps; the two ``hclk`` pads one and two sizes larger: 150.6 and
148.6 ps). It moves only ``u_port2``'s ``cclk``, by +5.8 / +4.3 / +1.8 ps.
From the per-partition flat lags of rc9 (SS: ``u_port2`` +23.4 to 41.7,
the others +12.7 to 38.6; FF: ``u_port2`` +1.1 to 30.8, ``u_port0`` -1.0,
``u_port3`` -2.5), ``u_port2`` would read +17.6 to 35.9 ps at SS and -0.7 to
29.0 ps at FF, so the flat lag would miss only at FF. It needs another
sign-off run of the top, which did not fit this session; it is the next
step.

The boundary model of rc9 (``make boundary-model RUN=rc9``): every
functional class within 4.8 ps of flat timing at SS and FF (PHY inputs'
setup -4.8 / -4.2 ps), as rc8; the scan classes differ by 7 to 280 ps as
explained in run s07's record.

The functional rows of that table (``build/reports/boundary_model.rst``,
written by ``make boundary-model RUN=rc9``; the scan rows are left out here):

.. list-table::
   :header-rows: 1

   * - Corner
     - Mode
     - Class
     - Check
     - Flat
     - Top
     - Difference
   * - SS
     - func
     - PHY inputs
     - setup
     - +326.2
     - +321.4
     - -4.8
   * - SS
     - func
     - PHY inputs
     - hold
     - +191.2
     - +191.1
     - -0.0
   * - SS
     - func
     - ACK and NAK outputs
     - setup
     - +105.0
     - +104.6
     - -0.5
   * - SS
     - func
     - ACK and NAK outputs
     - hold
     - +352.3
     - +350.9
     - -1.4
   * - SS
     - func
     - pattern load in
     - setup
     - +183.4
     - +183.4
     - +0.0
   * - SS
     - func
     - pattern load in
     - hold
     - +151.2
     - +151.2
     - +0.0
   * - SS
     - func
     - records and events out
     - setup
     - +122.8
     - +122.0
     - -0.7
   * - SS
     - func
     - records and events out
     - hold
     - +93.6
     - +93.7
     - +0.1
   * - SS
     - func
     - site control in
     - setup
     - +202.2
     - +199.8
     - -2.3
   * - SS
     - func
     - site control in
     - hold
     - +213.7
     - +215.1
     - +1.5
   * - FF
     - func
     - PHY inputs
     - setup
     - +468.4
     - +464.3
     - -4.2
   * - FF
     - func
     - PHY inputs
     - hold
     - +264.8
     - +264.9
     - +0.1
   * - FF
     - func
     - ACK and NAK outputs
     - setup
     - +296.5
     - +296.3
     - -0.2
   * - FF
     - func
     - ACK and NAK outputs
     - hold
     - +214.9
     - +214.1
     - -0.8
   * - FF
     - func
     - pattern load in
     - setup
     - +662.6
     - +662.6
     - -0.0
   * - FF
     - func
     - pattern load in
     - hold
     - +21.7
     - +21.8
     - +0.1
   * - FF
     - func
     - records and events out
     - setup
     - +643.5
     - +642.4
     - -1.1
   * - FF
     - func
     - records and events out
     - hold
     - +57.9
     - +58.0
     - +0.1
   * - FF
     - func
     - site control in
     - setup
     - +763.6
     - +763.5
     - -0.1
   * - FF
     - func
     - site control in
     - hold
     - +51.1
     - +52.1
     - +1.1
