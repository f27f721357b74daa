Run rc11: release 1.5
=====================

Release 1.4 (run rc10) left flat ``func`` setup at SS failing at the record
transfer gate's enable, a path from one ``cclk`` edge to the other into a
clock gate (-24.5 ps on 4 endpoints, own checks k03). This record covers the
work that followed and the release candidate run rc11.

Half-cycle classes
------------------

Probe hc01 timed rc10's layouts at SS in ``func``, flat and as the partition
alone, and grouped every setup path launched on one ``cclk`` edge and
captured on the other (``hclk`` edges count as rising ``cclk`` edges). Of
32 classes, 11 were under +20 ps flat:

.. list-table::
   :header-rows: 1

   * - Edges
     - Start group
     - End group
     - Ends a copy
     - Alone (ps)
     - Flat (ps)
   * - cclk rise to fall
     - ``u_compare.map_done``
     - ``u_record.u_transfer_gate`` (enable)
     - 1
     - +14.4
     - -24.5
   * - cclk fall to hclk
     - ``core_rst_fall``
     - ``u_pattern.u_writer.part_valid``
     - 1
     - +98.3
     - +1.9
   * - cclk fall to hclk
     - ``u_record.transfer_failing``
     - ``u_record.count[*]``
     - 3
     - +99.4
     - +3.0
   * - cclk rise to fall
     - ``u_pattern.u_writer.load_data``
     - ``g_row[*].u_data_gate`` (enable)
     - 2
     - +43.0
     - +4.1
   * - cclk fall to hclk
     - ``u_record.transfer_failing``
     - ``u_record.write_pointer[*]``, ``rec_valid``
     - 3
     - +103.1
     - +6.7
   * - cclk fall to hclk
     - ``u_record.transfer_counted``
     - ``u_record.evt_flit``
     - 1
     - +106.0
     - +9.6
   * - cclk rise to fall
     - ``u_compare.map_row[*]``, ``map_seq[*]``
     - ``u_record.transfer_data[*]``
     - 16
     - +51.4
     - +12.6
   * - cclk rise to fall
     - ``u_compare.g_segment[*].segment[*]``
     - ``u_record.transfer_data[*]``
     - 236
     - +54.2
     - +15.4
   * - cclk fall to hclk
     - ``u_record.transfer_data[*]``
     - ``u_record.g_entry[*].entry_data[*]``
     - 1024
     - +114.0
     - +17.6

Flat timing gives a rising-to-falling ``cclk`` path 39 ps less than the
partition alone, a falling-to-rising one 45 ps less and a falling ``cclk``
edge into ``hclk`` 96 ps less: alone, both edges reach the partition pin at
one ideal time and ``hclk`` 139 ps after ``cclk``; flat, the launch comes
late and the capture early down the top's trunks, with their derates, and
only part of the spread is credited back.

Commit ``db4bc5e`` removed the two classes that ended at a clock gate's
enable: the transfer gate and the write data copies' gates take their
enables from falling-edge registers loaded half a cycle earlier. Run m06
records its checks. The other classes are the transfer structure itself
and stay. Probe hc02 repeated hc01 on rc11's layouts. Every class passes
flat at SS, and six are under +20 ps:

.. list-table::
   :header-rows: 1

   * - Edges
     - Start group
     - End group
     - Alone (ps)
     - Flat (ps)
   * - cclk fall to hclk
     - ``u_record.transfer_failing``
     - ``u_record.count[*]``
     - +94.0
     - +4.6
   * - cclk fall to hclk
     - ``core_rst_fall``
     - ``u_pattern.u_writer.part_valid``
     - +99.9
     - +10.4
   * - cclk fall to rise
     - ``g_row[*].data_copy[*]``
     - the pattern memories' write data
     - +49.9
     - +11.7
   * - cclk fall to hclk
     - ``core_rst_fall``
     - ``core_rst_hclk``
     - +104.7
     - +15.2
   * - cclk fall to hclk
     - ``u_record.transfer_failing``
     - ``u_record.write_pointer[*]``
     - +105.5
     - +16.0
   * - cclk rise to fall
     - ``u_compare.g_segment[*].failed``
     - ``u_record.transfer_failing``
     - +60.2
     - +17.8

The new registers' own half-cycle paths have room: ``compare_beat`` and
``compare_valid`` into ``transfer_enable`` +58.2 and +77.7 ps flat,
``part_valid`` (``hclk``) and ``starts_hclk`` into ``load_data`` +97.6 and
+147.7 ps. The partition's ECO stage gives their launches faster cells (the fail
map in LVT, the transfer registers in SLVT), because on run tx4's layout,
with RVT launches, the fail map missed by up to 11.1 ps on 27 endpoints
(tx4c), and SLVT fail-map registers cut the shift hold between them to
3.5 ps (tx4b).

Layout
------

The new RTL built a partition tree 35 ps slower than rc10's, with small
buffers at its root: 333.5 ps at SS and an ``hclk`` lag of -8.2 to 9.6 ps
before any ECO (run b01), beyond what cell swaps reach (q03). With three
delay cells at the ``cclk`` root instead of four the tree came out at
315.4 ps with lags of 10.6 to 32.9 ps and no router violation (tx1).
Larger tree buffers (``CTS_BUF_LIST``) also met the targets after the ECO,
but left 67 and 70 router violations on M5 and M6 near x = 160 um (tx2,
tx3).

The clock ECO stage now finds its cells by role and measures its own
choices at SS, TT and FF (runs q01 and q02 on rc10's layouts, tx4 on the
new RTL). It extracts the layout with sign-off's rules (probe rx01), and on
rc11 its figures equal the own checks' to the 0.1 ps: the partition's tree
297.5 ps at SS and its lags 13.1 to 35.7 / 11.0 to 28.0 / 10.1 to 28.2 ps,
in the stage's report and in k04 alike. The top's stage met every target
but the low end of u_port3's pin lag window at FF (68.9 ps against 70),
which is an open target now; its first run in rc11 stopped on it, and a
second, with smaller ``hclk`` leaf inverters allowed, stopped when its
timing sessions ended without output.

Release candidate run
---------------------

rc11 ran in a clean clone at ``/work/rc11``, beside the locked limits, so
that its lock check ran and passed at both levels, with an empty build
folder, at commit ``bc1394a`` (``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record``). It did not finish as one command:

- The partition was built from the empty folder and its sign-off run s23
  passed.
- The top's ECO stage stopped on u_port3's pin lag at FF (above). The
  roles were changed (commits ``ea32c2c`` and ``d70b789``), pulled into the
  clone, and ``make final-top`` rebuilt the top from its ECO stage.
- The top's sign-off run then stopped when the disk filled up (other runs'
  copies of build folders). After the space was freed it ran again as
  s24, and the own checks (k04) and the reset check (x02) ran beside it
  with the make targets of ``make signoff``, their databases held as built.

So the figures come from one clean build of both levels, but not from one
uninterrupted ``make signoff``; the time of a whole run was not measured
(s24 alone took 59 minutes, 3,539 s of it in DRC over 493 windows). The
top's worst setup, +0.9 ps at SS, is the divider's reset input from the
``cclk`` reset register on the early tap, a one-cycle path that the early
tap leaves about 140 ps for (k04 reads it +1.1 ps flat).
The design is at ``d70b789``; ``bc1394a`` differs from it only in the
top's ECO roles and in documents.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition (s23)
     - Top (s24)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN (``tool:`` rows)
   * - setup, worst (mode, corner)
     - +15.0 ps (func SS)
     - +0.9 ps (func SS)
   * - hold, worst
     - +10.1 ps (shift FF)
     - +3.7 ps (shift FF)
   * - power at line rate, IR drop
     - 221.5 mW, 1.11% (7.8 mV)
     - 901.9 mW
   * - clock-pin slew at TT
     - 29.9 ps
     - 44.6 ps
   * - mutants, whole draw and control logic
     - 26 of 30, 16 of 20
     - 28 of 30, 18 of 20
   * - gate-level simulation
     - 24 of 24
     - 24 of 24
   * - bench runs, all together
     - 41.2 s (over the 40 s that sign-off asks for, with the machine loaded; 34.9 s in f05)
     - 36.4 s

Own checks k04 on the same layouts, with s23's and s24's parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - partition tree, lag SS / TT / FF
     - 297.5 ps at SS; 13.1 to 35.7 / 11.0 to 28.0 / 10.1 to 28.2 ps
   * - flat insertion, skew across the hierarchy
     - ``cclk`` 616.1 ps, ``hclk`` 633.9 ps; 105.1 and 88.5 ps
   * - flat lag at the crossing registers, SS / TT / FF
     - +2.1 to 30.7 / +0.2 to 22.7 / -5.0 to 25.0 ps (FF fails, pending)
   * - flat timing
     - every clock, mode and corner passes but one ``func`` path delay at
       SS, -0.2 ps (pending); ``cclk`` +1.1, ``hclk`` +4.6 ps setup at SS;
       hold at FF ``func`` +15.5 and better, ``shift`` +3.6 ps
   * - hold buffers, TT hold
     - partition 5.91% (func +27.4, shift +16.6 ps), top 1.98%
   * - SLVT share
     - partition 12.4%, flat 12.8%
   * - scan
     - 7,954 flops in 8 chains, 35,434 in 34, every chain whole
   * - top reset hand-over lag
     - 26.4 / 14.9 / 7.6 ps
   * - four-state reset check (x02)
     - pass

Power at line rate
------------------

The workload run now ends with 2,000 flits back to back on all four ports,
one every three ``cclk`` cycles, with one flit in 64 failing into the log,
and sign-off's power check reads that window only (252,098 to 255,794 ns).
The partition draws 221.5 mW there (s23), against 190.0 mW averaged over
the whole run in s21; its standard cells draw 35.1 mW of it and the
memories 186.4 mW. Each memory counts its Liberty power plus the
specification's figure, which sign-off adds: about 8.5 mW for a window
memory and 6.2 mW for a pattern memory (run pw01). The IR drop barely
moves (1.11% against 1.09%), because the memories' power hardly follows
traffic.

Hold report and boundary table
------------------------------

``make hold-report RUN=rc11`` wrote the hold report (``doc/hold_report.rst``)
from s23's and s24's parasitics: hold buffers take 5.91% of the cell area in
the partition, 1.98% at the top and 5.55% flat. ``make boundary-model
RUN=rc11`` compared the partition's view at the top with flat timing at SS
and FF: every functional class agrees within 4.0 ps, and the scan classes
differ by 17.2 to 255.7 ps, the view optimistic on the scan inputs (SS
``func`` +218.2 ps, FF ``func`` +138.2 ps, SS ``shift`` setup +19.7 ps), as
run s07's record explains for paths that leave the partition by its scan
pins.

Other runs
----------

- fl01 and fl02: the flat sessions now fail on an unannotated driver of a
  wired net. On rc10's layouts every session reads 19,678 unannotated
  drivers, all on nets without a wire (unloaded FAx1 and CON outputs,
  memory read outputs, two input ports); with u_port2's SPEF left out the
  session fails on 45,107 wired drivers.
- pw01 and pw03: sign-off's power and IR checks in the line-rate window on
  rc10's layouts: the partition 220.5 mW and 1.11%, the unit 897.7 mW with
  the top at 0.43%, so the grid stays as it is.
- gs02: sign-off's gate-level simulation with the test-mode run on tx4's
  netlists; it passes at every start state.

What was not done
-----------------

- The landing run c21 at ``bc1394a`` failed its top flow on the same pin
  lag at FF; c22 at ``d70b789`` passed 9 of 9 in 1,683 s, beside the
  release run's sign-off.
