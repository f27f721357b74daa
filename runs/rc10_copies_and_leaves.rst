Runs s18, dc01, pl02 and rc10: the write data copies in SLVT and the top's leaves timed again
=============================================================================================

Issue 8, steps 3 and 7. Run rc9 left three flat items open: func setup at SS
(-28.7 ps on 381 endpoints), the ``hclk`` lag at the crossing registers
(41.7 ps at SS, -2.5 ps at FF) and ``u_port2``'s pin lag (153.7 ps at SS).
These runs took the first and third at their causes and moved the second.

s18: the top with probe pl01's entry
------------------------------------

Commit ``e7cca9e`` adds probe pl01's entry to the top's ECO table
(``cclk_trunk_leaf2`` in RVT). ``make final-top`` in a copy of rc9's build
folder redid only the top's ECO stage and finish, and ``make signoff-top
SIGNOFF_FLAGS=--record`` gave s18: SIGNOFF OPEN, open only on the two
``tool:`` rows (4,176 nets without parasitics, 4,196 ports without a
buffer, as in s17). Setup +15.6 ps (func SS), hold +4.3 ps (shift FF), IR
0.42% at 775.5 mW, clock-pin slew 39.9 ps, DRC and LVS pass. The layout of
s18 was not carried further: rc10 below rebuilt the top.

dc01: the half-cycle class, read path by path
---------------------------------------------

Timing sessions of rc9's netlists, flat, with the parasitics of s16 and s17
(``scripts/load_design.tcl`` with the flat constraints), cells swapped in the
session only.

The 381 failing endpoints at SS fall in three groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - Worst
   * - write data copies (``g_row[*].data_copy[*]``) into the pattern memories' ``wd_in``
     - 376
     - -24.0 ps (median -2.9)
   * - ``u_compare.map_done`` into the record transfer gate's enable
     - 4
     - -28.7 ps
   * - ``u_pattern.u_writer.load_data`` into the first copies' clock gate enable
     - 1
     - -0.1 ps

Each is a path from one ``cclk`` edge to the other inside a partition.

Why flat reads them worse than the partition alone. On the worst path the
launch and capture clocks part at ``u_port1/clkbuf_0_cclk``. There the
arrival spreads from 388.9 to 474.3 ps (rising edge) and from 393.4 to 479.3
ps (falling edge, less the half period) between early and late, 85.5 ps; with
the derates unset it still spreads by 42.4 ps, since the trunk inverters'
input capacitance differs by transition and the timer takes the smaller for
early and the larger for late. The timer credits back 40.9 ps
(``clock reconvergence pessimism``), not the 85.5 ps at the common pin; in
``same_transition`` mode it credits nothing and the path reads -69.6 ps. The
partition alone sees its clock ideal at its pin, with none of the trunk's
spread, so the same path passes there (+12.3 ps). Where the credit of 40.9
ps comes from was not found; no pin on the two clock paths has that spread.
The flat check is the project's own and keeps the timer's figure.

The copies. Each copy is an RVT ``SDFHx1`` whose output drives 10.3 fF,
151 ps from clock to output at SS with a 132 ps slew, and an SLVT ``INVx6``
then drives two memories' ``wd_in`` (29 fF). Hold on the same path is
+384.0 ps at SS. Variants, flat at SS in func:

.. list-table::
   :header-rows: 1

   * - Variant
     - Flat setup at SS
     - Partition's own clock check
   * - as built (rc9)
     - -28.7 ps on 381
     - pass
   * - the copies' two clock gates and the transfer gate in SLVT
     - -12.3 ps on 21
     - transfer data lag 47.4 ps at SS (40)
   * - with the 300 copies under +15 ps in SLVT too, and 26 cells of the transfer data paths
     - +1.3 ps
     - as above
   * - the copies' two clock gates and all 512 copies in SLVT
     - -28.7 ps on 4
     - copies' lag 46.5 ps at SS (40)
   * - all 512 copies in SLVT (taken)
     - -28.7 ps on 5 (the transfer gate's enable and -0.1 ps at the copies' gate)
     - most lag 37.9 / 34.5 / 36.4 ps at SS / TT / FF (as built 37.9 / 34.8 / 36.7)

The clock gates in SLVT would close the class but bring their registers'
clock earlier and push the ``hclk`` lag of their crossing pairs over 40 ps,
so only the copies take SLVT. In the partition alone (s16's parasitics) the
swap takes setup at SS from +12.3 to +16.1 ps, hold in shift at FF from
+9.8 to +7.0 ps (a copy into the next copy's scan input) and at TT from
+21.1 to +12.6 ps; flat hold in shift at FF stays +4.3 ps. The swap keeps
every outline and pin, so no wire moves and s16's parasitics still hold.
The partition's views change: the minimum ``cclk`` period at SS falls from
643.6 to 634.5 ps. Commit ``1a98142`` adds the 512 entries to the
partition's ECO table.

What is left is the clock gates' enables, the structural half-cycle class:
the gate's setup (66.7 ps for an RVT ``ICGx1`` at SS) against a launch from
a leaf 160 ps deeper than the gate, with the trunk's uncredited spread. An
SLVT transfer gate (+30 ps) or copies' gates (+12 ps) close it flat, and
break the lag window in the partition.

rc10: the top built again
-------------------------

rc10 is a clone at ``1a98142`` with a copy of rc9's build folder. Stages are
redone when the content of their inputs changes, so ``make final-port``
redid only the partition's ECO stage and finish, and the flow's gate passed
(cclk setup +13.0 ps). The views changed, so the top was redone from its
floorplan (commit ``7c0418e``). The first ECO stage of the rebuilt top
stopped on ``cclk_tap3_pad_26200``: the tree builder numbered its pads one
higher, and the data buffer ``rebuffer6295`` now stands on another net. The
two entries were taken out. Sign-off's extraction of that top (``signoff
run --only parasitics`` into a folder of its own) then gave, flat with s16's
partition parasitics:

- the hclk reset hand-over's lag: 23.2 / 15.2 / 11.8 ps at SS / TT / FF with
  its tap's five RVT pads, and the flow's setup into the hold register
  +24.2 ps, so the hand-over needs no entry;
- pin lags of 140.1 / 136.1 / 149.3 / 152.3 ps at SS (``u_port3`` over),
  98.9 to 106.6 at TT and 75.8 to 82.7 at FF;
- crossing lags of 3.3 to 34.6 ps at SS, -3.2 to 27.4 at TT and -7.9 to 31.4
  at FF, lowest at ``u_port0``.

pl02: the trunk leaves
----------------------

For each partition, each flavour of its ``cclk`` trunk leaf was timed flat
with each of eight pad cells ahead of its ``hclk`` leaf (``u_port0``,
``u_port2``, ``u_port3``) or six ``hclk`` leaf cells (``u_port1``), at SS, TT
and FF: the pin lag and the pairs that set each partition's least and most
lag. The choice keeps every pin lag inside its window and takes the widest
lag margin left; the table in ``flow/fcu_top/eco_table.tcl`` lists the
figures of the choice. ``u_port0`` could pass every crossing lag only with a
pin lag of 152.3 ps at SS. Commit ``f0c3ca1`` holds the new table.

Timed again with a fresh extraction of the ECO's layout (``signoff run
--only parasitics``), flat with s16's partition parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - Pin lag u_port0 / 1 / 2 / 3
     - Window
     - Crossing lag, least to most
     - Hand-over
   * - SS
     - 144.8 / 141.7 / 149.3 / 146.2
     - 128 to 150
     - 9.5 to 31.8
     - 24.2
   * - TT
     - 102.0 / 105.7 / 104.8 / 102.1
     - 89 to 113
     - 2.2 to 30.2
     - 16.2
   * - FF
     - 80.0 / 84.6 / 82.2 / 79.1
     - 70 to 89
     - -1.1 (u_port3), -0.4 (u_port0) to 33.7
     - 12.9

s19 and s20: sign-off of the new layouts
----------------------------------------

``make signoff-port SIGNOFF_FLAGS=--record`` at ``1a98142`` gave s19:
SIGNOFF PASS. Setup +19.0 ps (func SS; +18.7 in s16), hold +7.0 ps (shift
FF; +9.8 in s16, the copies' scan hops in SLVT), IR 1.09%, clock-pin slew
30.4 ps, mutants 26 of 30 and 16 of 20.

``make signoff-top SIGNOFF_FLAGS=--record`` at ``f0c3ca1``, after views of
the partition from s19's parasitics, gave s20: setup +20.3 ps (func SS),
hold +3.5 ps (shift FF), IR 0.43% at 775.4 mW, clock-pin slew 39.9 ps,
mutants 27 of 30 and 18 of 20, DRC and LVS pass, ``parasitics`` and
``electrical`` open on their ``tool:`` rows, and SIGNOFF FAIL on two checks:

- ``gatesim``, 11 of 22: every run with the second random power-up state
  (``+verilator+rand+reset+2``) stopped at 2.0 ns on the copies' multicycle
  assertion in ``u_port2``, ``data_copy_multicycle``. The bench holds
  ``cclk_rst_n`` low from time 0 and releases it at 120 ns. The assertion
  was armed at the first falling edge with the core reset ``rst_fall`` high;
  ``rst_fall`` comes through three registers without a reset (the reset
  synchronizer's last two stages and the falling-edge copy), so at its
  first edges it shows their power-up values, and a high one armed the
  check before the reset had passed. The netlists of s17 and s18 gave other
  power-up values for the same seeds, and passed.
- ``levels``: the RTL file of the assertion changed while the run ran (the
  fix below), so the partition's report no longer matched it.

The fix (commit ``df5a32d``) arms the check at the fourth falling edge in a
row with ``rst_fall`` high. Synthesis gives both netlists byte for byte as
before. Checks of the fix:

- gs01: sign-off's gate-level simulation alone on rc10's top (``signoff run
  --only gatesim`` into a folder of its own): 22 of 22 runs pass.
- m05: a copy with the copies' clock gate opened by ``capture`` instead of
  ``load_data`` (run m04's broken copy) through sign-off's bench: 0 of 11
  runs pass, each stopped by ``data_copy_multicycle`` in ``u_port0``.
- ``make xcheck`` passes.

s21 and s22: sign-off at ``df5a32d``
------------------------------------

``make signoff-port`` and then ``make signoff-top``, both with
``SIGNOFF_FLAGS=--record``, at ``df5a32d`` in the same folder; the layouts
were not rebuilt, since synthesis gave the same netlists.

- s21, partition: SIGNOFF PASS. Setup +19.0 ps (func SS), hold +7.0 ps
  (shift FF), IR 1.09% at 190.0 mW, clock-pin slew 30.4 ps, mutants 26 of
  30 and 16 of 20, gate-level simulation 22 of 22, DRC and LVS pass, as
  s19.
- s22, top: SIGNOFF OPEN, open only on the two ``tool:`` rows (4,176 nets
  without parasitics, 4,196 ports without a buffer, as in s17 to s20).
  Setup +20.3 ps (func SS), hold +3.5 ps (shift FF), IR 0.43% at 775.4 mW,
  clock-pin slew 39.9 ps, mutants 27 of 30 and 18 of 20, gate-level
  simulation 22 of 22, DRC and LVS pass, and ``levels`` passes on s21.

Excerpt of s22's summary (the check lines and the verdict; the lock line, N/A
in the clone, is left out):

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  placement    4 of 4 items passed
    PASS  crossings    8 of 8 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    OPEN  parasitics   0 of 3 items passed
    OPEN  electrical   12 of 13 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        42 of 42 items passed
    PASS  rtl          6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        8 of 8 items passed
    PASS  bench        20 of 20 items passed
    PASS  coverage     3 of 3 items passed
    PASS  clocks       13 of 13 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          26 of 26 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN fcu_top (not signed off): 26 passed; open: parasitics, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

s21's verdict line:

::

    SIGNOFF PASS fcu_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Both runs were made in a clone outside the project's checkout, where the
locked limits are not found, so their ``lock`` check reads ``N/A``; run
lk01 checks them on the landed checkout (``signoff run --only lock`` at each
level, each into a folder of its own): both pass.

k03: own checks
---------------

``make own-checks`` at ``f0c3ca1`` on rc10's databases, with the
parasitics of s19 and s20. ``df5a32d`` changes only the assertion, so the
layouts and netlists are the same.

- Partition: ``cclk`` tree 299.4 ps at SS (300; 298.8 in rc9, the copies'
  clock pins in SLVT); ``hclk`` lag 19.1 to 37.9 / 11.9 to 34.5 / 6.8 to
  36.4 ps at SS / TT / FF; skew 27.1, 18.6 and 27.2 ps. Pass.
- Flat: ``cclk`` insertion 627.0 ps, ``hclk`` 636.4 ps; skew across the
  hierarchy 92.8 and 80.7 ps; lag at the crossing registers +9.1 to 31.8 /
  +1.9 to 30.1 / -1.2 to 33.7 ps (fails at FF, ``u_port3``'s phase sample).
- Flat timing fails only func setup at SS: -24.5 ps on 4 endpoints, TNS
  -93.5 ps, the transfer gate's enable in each partition. Flat hold: func
  +51.9 / +32.1 / +15.9 ps, shift +23.4 / +12.6 / +3.4 ps.
- Hold buffers 5.83% (partition, TT hold +27.1 / +12.7 ps) and 1.80% (top,
  +32.1 / +12.6 ps). SLVT 10.7% / 16.4% / 11.3% flat. Scan shift whole in
  all 8 partition chains (7,953 flops) and all 34 flat chains (35,430).
- Pin lags, from a timing session of rc10's top with s20's parasitics and
  the views of s19: 144.8 / 141.7 / 149.3 / 146.2 ps at SS, 102.0 / 105.7 /
  104.8 / 102.1 at TT, 80.0 / 84.6 / 82.2 / 79.1 at FF, as pl02 read them.

Hold report of rc10: ``doc/hold_report.rst`` (flat hold buffers 5.46% of
cell area).

The boundary model of rc10 (``make boundary-model RUN=rc10``): every
functional class within 4.8 ps of flat timing at SS and FF, as rc9; the
scan classes differ by 15 to 226 ps as explained in run s07's record.

.. list-table::
   :header-rows: 1

   * - Corner
     - Class
     - Setup flat / top
     - Hold flat / top
   * - SS
     - PHY inputs
     - +326.2 / +321.4
     - +191.2 / +191.1
   * - SS
     - ACK and NAK outputs
     - +105.0 / +104.6
     - +352.3 / +350.9
   * - SS
     - pattern load in
     - +114.4 / +114.4
     - +146.4 / +146.4
   * - SS
     - records and events out
     - +77.5 / +76.8
     - +87.8 / +87.7
   * - SS
     - site control in
     - +198.2 / +196.3
     - +222.1 / +223.1
   * - FF
     - PHY inputs
     - +468.4 / +464.3
     - +264.8 / +264.9
   * - FF
     - ACK and NAK outputs
     - +296.5 / +296.3
     - +214.9 / +214.1
   * - FF
     - pattern load in
     - +647.9 / +647.8
     - +21.9 / +21.9
   * - FF
     - records and events out
     - +579.2 / +578.1
     - +56.0 / +56.2
   * - FF
     - site control in
     - +763.4 / +762.7
     - +59.8 / +60.0

c19: landing checks
-------------------

``.ci/run`` at ``df5a32d`` in a clean clone, in an environment emptied but
for PATH, with an empty HOME, in an empty build folder of its own: every
step passes (9 of 9) in 941 s. Its synthesis netlists, final DEFs, final
netlists and the top's routed database are byte for byte those that rc10's
sign-off runs read, so the signed-off layouts rebuild from the committed
files. Its GDS files have the same sizes as rc10's and differ in 1,800
(partition) and 2,064 (top) bytes, beginning with the library header's date
fields; they were not compared further.

c20 repeated the landing checks at ``01fb05b``, which adds this record and
the documents to ``df5a32d``: every step passes (9 of 9) in 781 s.
