Sirente-FCU release notes
=========================

A release is one commit of the design with the figures of one release
candidate run: a whole sign-off run of each level, the project's own checks
on the same layouts and parasitics, and the four-state reset check. No
release is signed off yet. ``signoff run ... --release`` was not run for
any of them, because items stand open in ``signoff/pending``, and each
release below lists them with the figure and run that left them open.

Every release contains the RTL, the testbench, the constraints of both
modes, the flow that rebuilds both levels from these files, and the scripts
that build the hand-off views (``make handoff``: GDS, LEF, Liberty at SS, TT
and FF, netlist, SPEF per corner and the SDC of each mode and corner, under
``build/handoff/``), with the hold report and the integration notes of its
run.

Release 1.7
-----------

Release 1.7 is the design at commit ``f5b8be2``, with its figures from run
rc14: the partition's sign-off run s29 (SIGNOFF PASS), the top's s30
(SIGNOFF OPEN, open only on its two ``tool:`` rows), own checks k07 and the
four-state reset check x05, from one ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` in a folder that held release 1.6's build
(``runs/rc14_release.rst``). Against release 1.6 it changes:

- The clock ECO stage counts the shortfall of its open targets after that
  of the firm ones and before the least margin (commit ``f5b8be2``). Before,
  an open target counted only in the sum of margins, each up to 10 ps, so
  the top's stage traded the lag at FF for margin at SS that no target
  needed. The top's stage now ends with every partition pin inside its lag
  window and the flat lag at FF at -0.7 ps, against -5.1 ps. The partition's
  stage has no open target and rebuilt its database byte for byte, so the
  partition and its figures are unchanged, and no ECO script or metal patch
  became unneeded.
- The interface states where the register acknowledge bound counts from
  for a request raised during a reset or just after it (commit
  ``f5a098f``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (rc13)
     - Release 1.7 (rc14)
   * - partition verdict, setup, hold
     - SIGNOFF PASS, +15.0 ps, +10.1 ps (s27)
     - SIGNOFF PASS, +15.0 ps, +10.1 ps (s29)
   * - top verdict, setup, hold
     - SIGNOFF OPEN (``tool:`` rows), +17.7 ps, +3.2 ps (s28)
     - SIGNOFF OPEN (``tool:`` rows), +11.5 ps (func SS), +3.3 ps (shift FF) (s30)
   * - power and IR drop at line rate
     - 221.5 mW and 1.11%, 901.9 mW and 0.47% (s27, s28)
     - 221.5 mW and 1.11%, 901.9 mW and 0.47% (s29, s30)
   * - flat ``func`` setup at SS
     - ``cclk`` +12.7 ps, ``hclk`` +7.5 ps (k06)
     - ``cclk`` +9.9 ps, ``hclk`` +6.8 ps (k07)
   * - ``hclk`` lag at the crossing registers, flat, SS / TT / FF
     - +4.9 to 31.4 / +0.5 to 25.8 / -5.1 to 27.8 ps (k06)
     - +4.1 to 36.3 / +3.5 to 25.0 / -0.7 to 27.1 ps (k07)
   * - ``hclk`` lag at the partition pins, SS and FF
     - 135.3 to 141.9 ps, 68.7 to 82.1 ps (top ECO stage of rc13)
     - 134.6 to 145.2 ps, 71.7 to 81.5 ps (top ECO stage of rc14)
   * - mutants, partition and top
     - 26 of 30 and 16 of 20, 28 of 30 and 18 of 20 (s27, s28)
     - 26 of 30 and 16 of 20, 28 of 30 and 18 of 20 (s29, s30)
   * - gate-level simulation, four-state reset check
     - 24 of 24, 24 of 24, pass (x04)
     - 24 of 24, 24 of 24, pass (x05)
   * - landing checks
     - 10 of 10 (c25)
     - 10 of 10 (c27)

Open items: the two ``tool:`` rows of the top (tried again in s30 with
sign-off 1.6d), and the flat ``hclk`` lag at the crossing registers at FF
(-0.7 ps at ``u_port3``'s phase sample).

Release 1.6
-----------

Release 1.6 is the design at commit ``b75ee85``, with its figures from run
rc13: the partition's sign-off run s27 (SIGNOFF PASS), the top's s28
(SIGNOFF OPEN, open only on its two ``tool:`` rows), own checks k06 and the
four-state reset check x04, from one ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` on layouts built earlier in the same folder from
the same files (``runs/rc13_release.rst``). Against release 1.5 it changes:

- The log's arbiter grants no site while a register read waits, so a
  ``LOG_DATA`` read is served in the cycle after it reaches the log
  (commit ``337fe12``). Before, a read could wait for as long as every site
  failed at line rate while ``seq_clear`` repeated. The interface states
  the acknowledge bound, five ``rclk`` and eleven ``hclk`` cycles from
  ``reg_req``, and the bench's ``all_fail`` run holds reads under repeated
  clears to it. The top was laid out again, and the partition is unchanged.
- Equivalence proves the finish's netlist of each level, the one that
  ships, instead of the routed one (commit ``6f76f75``, run eq01).
- The interface specifies the release of a reset while a port's ``rxclk``
  is stopped, and twelve points that it left open or stated wrongly
  (commits ``7947584`` and ``5f9e466``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (rc12)
     - Release 1.6 (rc13)
   * - partition verdict, setup, hold
     - SIGNOFF PASS, +15.0 ps, +10.1 ps (s25)
     - SIGNOFF PASS, +15.0 ps, +10.1 ps (s27)
   * - top verdict, setup, hold
     - SIGNOFF OPEN (``tool:`` rows), +14.9 ps, +3.6 ps (s26)
     - SIGNOFF OPEN (``tool:`` rows), +17.7 ps (func SS), +3.2 ps (shift FF) (s28)
   * - power and IR drop at line rate
     - 221.5 mW and 1.11%, 901.9 mW and 0.42% (s25, s26)
     - 221.5 mW and 1.11%, 901.9 mW and 0.47% (s27, s28)
   * - flat ``func`` setup at SS
     - ``cclk`` +11.7 ps, ``hclk`` +3.9 ps (k05)
     - ``cclk`` +12.7 ps, ``hclk`` +7.5 ps (k06)
   * - ``hclk`` lag at the crossing registers, flat, SS / TT / FF
     - +1.3 to 30.6 / +0.2 to 22.0 / -5.0 to 24.4 ps (k05)
     - +4.9 to 31.4 / +0.5 to 25.8 / -5.1 to 27.8 ps (k06)
   * - ``hclk`` lag at the partition pins, SS and FF
     - 131.8 to 141.2 ps, 68.9 to 78.6 ps
     - 135.3 to 141.9 ps, 68.7 to 82.1 ps (top ECO stage of rc13)
   * - mutants, partition and top
     - 26 of 30 and 16 of 20, 28 of 30 and 18 of 20 (s25, s26)
     - 26 of 30 and 16 of 20, 28 of 30 and 18 of 20 (s27, s28)
   * - gate-level simulation, four-state reset check
     - 24 of 24, 24 of 24, pass (x03)
     - 24 of 24, 24 of 24, pass (x04)
   * - landing checks
     - 10 of 10 (c24)
     - 10 of 10 (c25)

Open items: the two ``tool:`` rows of the top (tried again in s28 with
sign-off 1.6d), and the ``hclk`` lag at FF (-5.1 ps flat at the crossing
registers, 68.7 ps at ``u_port3``'s pin against 70).

Release 1.5
-----------

Release 1.5 is the design at commit ``b6efc02``, with its figures from run
rc12: one ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a clean
clone with an empty build folder and the locked limits beside it
(sign-off runs s25 of the partition and s26 of the top, own checks k05,
reset check x03), which took 111.3 minutes. Against release 1.4 it
changes:

- The RTL, once (commit ``db4bc5e``, see "RTL freeze" below). The record
  transfer gate takes its enable from a falling-edge register,
  ``u_record.transfer_enable``, loaded from ``map_done_next``, the
  compare's next state of ``map_done``, and the write data copies' gate
  enable ``load_data`` is a falling-edge register loaded from ``capture``.
  No half-cycle path ends at a clock-gate enable, and the registers behind
  both gates load at the same edges as before.
- The clock ECO stage of both levels finds its cells by role and picks
  their flavours from what it measures at SS, TT and FF, with a report of
  its choices (``build/LEVEL/eco_report.txt``); the hand tables are gone.
  At the top it also takes each BUFx2 on the scan inputs' repeater chains
  to BUFx4f and holds their functional bound flat at +20 ps or more, and it
  searches the early tap's pads (commit ``7049022``).
- The flow's timing reports, the partition views and the ECO stage extract
  the layout as sign-off does (probe rx01).
- The partition's tree has three delay cells at the ``cclk`` root instead
  of four, and the record's half-cycle launches are faster cells (the fail
  map in LVT, the transfer registers in SLVT) (runs tx1 to tx4d).
- Power and IR drop are signed off in a line-rate window at the end of the
  workload run.
- The bench has a twelfth run, ``test_clocks``, in test mode.
- Flat timing fails on any unannotated driver of a wired net.
- ``make signoff`` runs from an empty folder (commit ``b6efc02``), and the
  landing checks plan it with ``make -n``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (rc10)
     - Release 1.5 (rc12)
   * - partition verdict, setup, hold
     - SIGNOFF PASS, +19.0 ps, +7.0 ps (s21)
     - SIGNOFF PASS, +15.0 ps, +10.1 ps (s25)
   * - top verdict, setup, hold
     - SIGNOFF OPEN, +20.3 ps, +3.5 ps (s22)
     - SIGNOFF OPEN (``tool:`` rows), +14.9 ps (func SS), +3.6 ps (shift FF) (s26)
   * - power and IR drop
     - 190.0 mW and 1.09%, 775.4 mW and 0.43%, whole-run averages (s21, s22)
     - 221.5 mW and 1.11%, 901.9 mW and 0.42%, at line rate (s25, s26)
   * - flat ``func`` setup at SS
     - -24.5 ps on 4 endpoints (k03)
     - every clock passes: ``cclk`` +11.7 ps, ``hclk`` +3.9 ps (k05)
   * - ``hclk`` lag at the crossing registers, flat, SS / TT / FF
     - +9.1 to 31.8 / +1.9 to 30.1 / -1.2 to 33.7 ps (k03)
     - +1.3 to 30.6 / +0.2 to 22.0 / -5.0 to 24.4 ps (k05)
   * - ``hclk`` lag at the partition pins, SS and FF
     - 141.7 to 149.3 ps, 79.1 to 84.6 ps
     - 131.8 to 141.2 ps, 68.9 to 78.6 ps (top ECO stage of rc12)
   * - mutants, partition and top
     - 26 of 30 and 16 of 20, 27 of 30 and 18 of 20 (s21, s22)
     - 26 of 30 and 16 of 20 (s25), 28 of 30, 18 of 20 (s26)
   * - gate-level simulation, four-state reset check
     - 22 of 22, pass (rc10)
     - 24 of 24 (s25), 24 of 24 (s26), pass (x03)
   * - landing checks
     - 9 of 9 (c19)
     - 9 of 9 (c23)
   * - ``make signoff`` in a clean clone
     - 124.5 minutes (0778957)
     - 111.3 minutes (rc12)

Run rc11 (commit ``d70b789``) was the first candidate of this release. It
was built from an empty folder but not as one ``make signoff`` (the top's
ECO stage stopped twice and its sign-off once, on a full disk), and its
own checks missed the scan inputs' flat bound by 0.2 ps (k04). rc12a, the
first try of rc12, stopped at once on a make rule that a clean folder
needs (``runs/rc12_release.rst``).

Open items: the two ``tool:`` rows of the top (tried again in s26), and
the ``hclk`` lag at FF (-5.0 ps flat at the crossing registers, 68.9 ps at
``u_port3``'s pin against 70).

Release 1.4
-----------

Release 1.4 is the design at commit ``df5a32d``, with its figures from run
rc10: the partition's whole sign-off run s21 (SIGNOFF PASS) and the top's
s22 (SIGNOFF OPEN) at ``df5a32d``, and the own checks (run k03) at
``f0c3ca1`` on the same layouts. rc10 ran in a clone whose build folder was
a copy of rc9's, so each stage was redone only where its inputs changed. The
landing run c19 rebuilt both levels from an empty folder at the same commit,
and its DEFs, netlists and routed top database are rc10's byte for byte.

Changes against release 1.3:

- The partition's 512 write data copies are SLVT, by its ECO stage. Flat
  setup at SS now misses on 4 endpoints (-24.5 ps) instead of 381
  (-28.7 ps), all at the record transfer gate's enable (probe dc01).
- The top was rebuilt against the new partition views, and its ECO table
  was timed again (probe pl02). Every partition pin's ``hclk`` lag is
  inside its window at SS, TT and FF (``u_port2`` read 153.7 ps at SS
  before). The crossing-register lag passes at SS and TT and misses only at
  FF, by 1.2 ps (41.7 ps at SS and -2.5 ps at FF before).
- The copies' multicycle assertion is armed only once the core reset has
  passed the registers before it (commit ``df5a32d``), after it fired on
  random power-up values in the gate-level simulation of sign-off run s20.

Open items:

- The top's ``parasitics`` and ``port_buffers`` checks, on the 4,176 nets
  and 4,196 pins where the top's pins lie on the partitions' pins by
  abutment (``tool:`` rows, tried again with sign-off 1.6d in runs s18, s20
  and s22).
- Flat setup at SS at the record transfer gate's enable, -24.5 ps on 4
  endpoints (rc10, attempts rc4, h01, h02 and dc01).
- The ``hclk`` lag at the crossing registers at FF, flat, -1.2 ps at
  ``u_port3``'s phase sample (rc10), after leaf buffers (r06), leaf pad
  cells (l01), the top's ECO stage (e01 to e03, pl02) and the partition's
  ECO stage (cp02, e04 to e07).

Release 1.3
-----------

Release 1.3 is the design at commit ``d5b1df5``, with its figures from run
rc9: the partition's whole sign-off run s16 (SIGNOFF PASS) from ``make
signoff`` of ``0ff4f0a`` in a clean clone with an empty build folder, and
the top's s17 (SIGNOFF OPEN) and the own checks (run k02) in the same folder
after the clone moved to ``d5b1df5``, which changes only the top's ECO
table.

Changes against release 1.2:

- An ECO stage on the routed partition (``flow/fcu_port/eco_table.tcl``)
  swaps 24 clock cells, 21 to another threshold flavour and three to a
  larger buffer, and moves no other wire. The partition's own clock checks
  now pass at every corner: ``cclk`` tree 298.8 ps at SS (300, against
  315.8 ps in release 1.2) and ``hclk`` lag 19.5 to 37.9 ps at SS (48.6 ps
  before). Probe cp02 chose the cells and runs e04 to e07 timed them.
- The top's placement, tree and routing are redone when the partition's
  views change. The top built again against the new views needed two new
  entries in its ECO table, the ``hclk`` reset hand-over's pads and one
  data buffer.
- Flat, the ``hclk`` lag at the crossing registers improves at its low end
  (-2.5 ps at FF, against -7.3) and the skew across the hierarchy falls to
  88.8 ps. Flat setup at SS improves to -28.7 ps (-32.8 ps), but on 381
  endpoints (53), because the copies' paths into the pattern memories lost
  about 14 ps to the partition's ECO and now miss flat too. The rebuilt top
  puts ``u_port2``'s ``hclk`` pin lag at 153.7 ps at SS, over its window of
  128 to 150 ps (147.9 ps in release 1.2).

Open items:

- The top's ``parasitics`` and ``port_buffers`` checks, on the 4,176 nets
  and 4,196 pins where the top's pins lie on the partitions' pins by
  abutment (``tool:`` rows, tried again with sign-off 1.6d in runs t01,
  s09, t02, s11, s13, t03, s15, t04 and s17).
- Flat setup at SS on the ``cclk`` half-cycle class, -28.7 ps on 381
  endpoints (rc9, attempts rc4, h01 and h02).
- The ``hclk`` lag at the crossing registers, flat, +12.7 to 41.7 ps at SS
  and -2.5 to 35.1 ps at FF against 0 to 40 (rc9), after leaf buffers
  (r06), leaf pad cells (l01), the top's ECO stage (e01 to e03) and the
  partition's ECO stage (cp02, e04 to e07), and ``u_port2``'s pin lag at
  SS.

Release 1.2
-----------

Release 1.2 is the design at commit ``d1de468``, with its figures from run
rc8: the whole sign-off runs s14 (partition, SIGNOFF PASS) and s15 (top,
SIGNOFF OPEN) from one ``make signoff`` of ``a779776`` in a clean clone with
an empty build folder, and the own checks on their layouts and parasitics at
``d1de468`` (run k01). Later commits change only documents, run records and
``signoff/pending``. The layouts are release 1.1's, byte for byte.

Changes against release 1.1:

- The partition's timing views for the top's sign-off, reports and hand-off
  are written from the partition's sign-off parasitics (``make
  views-port``).
- Flat timing joins the top pins that lie on partition pins to the
  partitions' parasitics (``scripts/abutted_spef.py``), so the partition's
  model agrees with flat timing within 5 ps on every functional class.

Open items:

- The top's ``parasitics`` and ``port_buffers`` checks, on the 4,176 nets
  and 4,196 pins where the top's pins lie on the partitions' pins by
  abutment (``tool:`` rows, tried again with sign-off 1.6d in runs t01,
  s09, t02, s11, s13, t03 and s15).
- Flat setup at SS on the ``cclk`` half-cycle class, -32.8 ps (rc8,
  attempts rc4, h01 and h02).
- The ``hclk`` lag at the crossing registers, +4.0 to 41.0 ps at SS and -7.3
  to 34.0 ps at FF against 0 to 40 (rc8), after three builds with leaf
  buffers (r06), leaf pad cells in the tree stage (l01) and the ECO stage
  (e01 to e03, rc7).
- The partition's ``hclk`` lag at its crossing registers at the assumed pin
  lag, 20.4 to 48.6 ps at SS (s14), whose high end is the ``part_data``
  pair, with the record's transfer registers up to 46.8 ps (probe cp01).
- The partition's ``cclk`` tree, 315.8 ps against 300 at the pattern
  memories' clock pins (s04, s06, s08, and s12 and s14 on the same layout
  as s08). Probe cp01 found that stronger memory clock buffers reach only
  310.7 ps and cost the write data copies 6.3 ps of margin, and run p02,
  which tapped the two latest memories one buffer up the tree, moved the
  whole routed tree and read 317.4 ps at another memory.

Release 1.1
-----------

Release 1.1 is the design at commit ``490c9fe``, with its figures from run
rc7: the whole sign-off runs s12 (partition, SIGNOFF PASS) and s13 (top,
SIGNOFF OPEN), and the own checks on their layouts and parasitics, all from
one ``make signoff`` in a clean clone with an empty build folder. Later
commits change only documents, run records, ``runs/signoff.csv`` and
``signoff/pending``. The partition and the routed top up to the ECO stage
are release 1.0's, and the top's sign-off reads partition views written from
the flow's extraction.

Changes against release 1.0:

- The ECO stage on the routed top (``flow/eco.tcl``) puts the ``hclk`` lag
  at every partition pin and at the top's reset hand-over inside its
  window.

Open items:

- The top's ``parasitics`` and ``port_buffers`` checks, on the 4,176 nets
  and 4,196 pins where the top's pins lie on the partitions' pins by
  abutment (``tool:`` rows, tried again with sign-off 1.6d in runs t01,
  s09, t02, s11 and s13).
- Flat setup at SS on the ``cclk`` half-cycle class, -32.8 ps (rc7,
  attempts rc4, h01 and h02).
- The ``hclk`` lag at the crossing registers, +4.0 to 41.0 ps at SS and -7.3
  to 34.0 ps at FF against 0 to 40 (rc7), after three builds with leaf
  buffers (r06), leaf pad cells in the tree stage (l01) and the ECO stage
  (e01 to e03, rc7).
- The partition's ``cclk`` tree, 315.8 ps against 300 (s04, s06, s08, and
  s12 on the same layout as s08).

Release 1.0
-----------

Release 1.0 is the design at commit ``d480a96``, with its figures from run
rc5: the whole sign-off runs s08 (partition, SIGNOFF PASS) and s09 (top,
SIGNOFF OPEN), and the own checks on their layouts and parasitics, all from
one ``make signoff`` in a clean clone with an empty build folder. Later
commits change only documents, run records, ``runs/signoff.csv``,
``signoff/pending`` and the name check of the two report generators.

Open items:

- The top's ``parasitics`` and ``port_buffers`` checks, on the 4,176 nets
  and 4,196 pins where the top's pins lie on the partitions' pins by
  abutment (``tool:`` rows, tried again with sign-off 1.6d in runs t01 and
  s09).
- Flat setup at SS on the ``cclk`` half-cycle class, -32.8 ps (rc5,
  attempts in m04, rc3 and rc4).
- The ``hclk`` lag at the partition pins at SS (up to 157.1 ps against 150)
  and at the crossing registers (-10.8 to 49.8 ps against 0 to 40), after
  three builds with leaf buffers from the routed trunk (r06) and rc5.
- The partition's ``cclk`` tree, 315.8 ps against 300 (s04, s06, s08).

RTL freeze
----------

The RTL was frozen at commit ``f9289e5``. A change to the RTL after the
freeze goes in with the report line or failing test that calls for it, and
coverage (100% of lines and branches at both levels, runs s02 and s03) is
part of the landing checks. The changes since the freeze, newest first:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Called for by
     - Checked by
   * - ``db4bc5e``
     - The record transfer gate's enable comes from the falling-edge
       register ``transfer_enable``, loaded from ``map_done_next`` (the
       compare's next state of ``map_done``), and the write data copies'
       gate enable ``load_data`` is a falling-edge register loaded from
       ``capture``. No half-cycle path ends at a clock-gate enable.
     - The report line of ``fcu_top_flat_timing`` (run rc10, own checks
       k03): flat func setup at SS -24.5 ps on 4 endpoints.
     - (to be filled from the release run)
   * - ``df5a32d``
     - The simulation-only assertion ``data_copy_multicycle`` is armed at
       the fourth falling edge in a row with ``rst_fall`` high. Synthesis
       gives both netlists byte for byte as before.
     - Gate-level simulation of the top's sign-off run s20: the assertion
       fired in 11 of 22 runs, all with the second random power-up state,
       before the reset had passed.
     - gs01 (22 of 22), m05 (the broken copy fails 0 of 11), the four-state
       reset check (rc10), s21 and s22.
   * - ``aa6ccc0``, ``1063f1e``
     - The pattern writer gains the simulation-only assertion
       ``data_copy_multicycle`` for the multicycle of ``part_data`` into the
       write data copies, later compared four-state. Synthesis does not read
       it, and the netlist is unchanged.
     - Flat timing of run s07 (-62.6 ps at SS on 613 endpoints against the
       first falling edge), and the four-state reset check of run rc1.
     - m04: 17 of 17 bench items on the commit, 0 of 11 runs on a copy
       whose data gate opens with ``capture``.
   * - ``7bd41e9``
     - The partition's falling-edge pattern write data register becomes one
       copy for each row of pattern memories.
     - The row ``fcu_port:slack`` of run s04 (-2.8 ps).
     - s06.

The frozen floorplan gives this outline:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
   * - die of ``fcu_top``
     - 877.824
     - 278.1
   * - partition ``fcu_port``, four copies in a row on the south edge
     - 207.576
     - 182.52

The partition is sized for the specification's starting utilization of 62%
of its core (205.416 by 180.36 um inside a 1.08 um margin). Its cells filled
64.9% of the core after routing (run s02).

The frozen RTL is built at ``LANES`` = 16, the planned and largest legal
value. The first full-size synthesis with scan flops and clock gates in gave
29,885 cells for the partition and 5,824 for the top (run r01), and the
top's record buffers later took it to 8,453 (run c01). Both are well under
the plan's estimates of 60,000 and 20,000, and ``LANES`` = 16 is the value
nearest them, so no logic was added.
