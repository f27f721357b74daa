Sirente-FCU verification
========================

The design is verified against its specification ("Sirente-FCU interface")
and a Python reference model (``model/``), which also generates the
expected data in ``tests/cases/``. A self-checking top-level testbench
drives all four ports and the register port, and tests each partition where
it stands, as ``u_port0`` to ``u_port3``. The same bench runs on the RTL,
under the sign-off command's bench, coverage and mutant checks, and on the
routed netlists in its gate-level simulation. Equivalence, a four-state
reset check, the protocol models and the project's own scripts cover the
rest. "Sirente-FCU plan", section "Verification", gives the plan that this
follows.

The figures below are those of release 1.7 (run rc14: sign-off runs s29
and s30 at ``f5b8be2``, own checks k07 on the same layouts) unless a row or
paragraph names another run.

Bench runs
----------

The bench has twelve runs, listed in ``tb/runs.txt``. Each run ends with
BENCH PASS or BENCH FAIL.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - line rate on all four ports with replays, the ``cclk_per_flit`` and
       ``lanes`` figures, and a closing window of 2,000 flits back to back on
       every port whose activity gives the signed-off power (between the
       figures ``line_rate_from_ns`` and ``line_rate_to_ns``)
   * - ``replay``
     - back-to-back flits, out-of-order replays and idles with random
       ``ack_ready`` (review case R1)
   * - ``busy_slot``
     - corrupted sequence numbers aimed at a busy slot, a replay of s - 64
       behind s, a good flit refused behind a bad one (R2, S2)
   * - ``all_fail``
     - every flit of every site failing at line rate (R3), then ``LOG_DATA``
       reads while ``seq_clear`` repeats every 216 and every 137 ``hclk``
       cycles, each held to the acknowledge bound of "Sirente-FCU
       interface", section "Register port" (``+test=log_read_clears`` runs
       this part alone)
   * - ``registers``
     - the register map, collisions at the register port, pattern rows
       changed while in use, and pattern rewrites that meet compare reads
   * - ``acknak``
     - the ACK and NAK rules, stray beats without ``rx_start``, a NAK held
       behind an ACK, and runs of received slots that wrap past slot 63
   * - ``reset_each``
     - each reset alone in mid-traffic, and an access right after it (R4)
   * - ``reset_min``
     - minimum reset lengths, alone and together, once more from a random
       power-up state (R4, S3)
   * - ``reset_sweep``
     - a reset started in each cycle of a transfer between clocks (R4, S3)
   * - ``port_reset``
     - a port reset with acknowledged flits still in the window (S1)
   * - ``test_clocks``
     - ``test_mode`` at 1 with the functional clocks held: the register
       port, an ACK on every port and the flit counters run on ``scanclk``

The link partner also fails a run when a request is taken after a reset
and before a whole flit has been sent since the pin rose (run m02). The
pattern writer's assertion ``data_copy_multicycle`` checks in every run
that each write data copy finds ``part_data`` as it stood at the falling
edge before, which the multicycle in the constraints assumes (run m04).

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - fcu_port
     - fcu_top
     - Run
   * - bench on the RTL (sign-off)
     - every run passes
     - 18 of 18 items
     - 21 of 21 items
     - s29, s30
   * - coverage of lines and branches (sign-off)
     - 90%
     - 100% and 100%
     - 100% and 100%
     - s29, s30
   * - mutants, whole draw and control logic (sign-off)
     - 26 of 30, 14 of 20
     - 26 of 30, 16 of 20
     - 28 of 30, 18 of 20
     - s29, s30
   * - gate-level simulation of the bench (sign-off)
     - every run passes
     - 24 of 24 items
     - 24 of 24 items
     - s29, s30
   * - equivalence of the finish's netlist with the RTL (``make equivalence``)
     - pass
     - pass
     - pass
     - eq01, and the landing run c27
   * - four-state reset check (``make xcheck``)
     - no control output unknown after reset
     - pass
     - pass
     - x05, c27
   * - landing checks (``.ci/run``), both levels together
     - 10 of 10 steps
     - pass
     - pass
     - c27 (2,074 s), c28 (1,892 s)

The partition's draw is judged at the top's ports too, since the partition
is only tested inside the top. The landing checks run the bench and mutant
checks of both levels beside the flow, the early sign-off checks,
equivalence, the floorplan and scan targets and the reset check, in an
empty build folder of their own.

Gate-level simulation failed once in rc10. In the top's run s20 the copies'
multicycle assertion fired in 11 of 22 runs, all with the second random
power-up state, at 2.0 ns. It had been armed at the first falling edge with
the core reset ``rst_fall`` high, and ``rst_fall`` comes through three
registers without a reset, so it showed their power-up values before the
reset had passed. Commit ``df5a32d`` arms it at the fourth falling edge in a
row. Sign-off's gate-level simulation alone then passed 22 of 22 (gs01),
and a copy with the copies' gate on ``capture`` still failed all 11 bench
runs on the assertion (m05).

Own checks
----------

The sign-off command is the project's sign-off, and no check of it is
replaced. The project's own scripts measure what it does not: insertion
delay, skew and ``hclk`` lag, clock-pin slew, the SLVT share, the
hold-buffer share with TT hold slack, flat timing across the hierarchy, the
scan shift through every chain, the floorplan and scan targets, and the
landing gate on the flow's own slack and router DRC. Each was seen to fail
on a damaged input ("Project checks seen failing on a damaged input",
``tests/cases/checks_seen_failing.txt``). In k07 every own check passes but
one, open in ``signoff/pending``: the flat ``hclk`` lag at the crossing
registers at FF, -0.7 ps at ``u_port3``'s phase sample
(``fcu_top_hclk_lag``).

Where the sign-off command cannot judge the design, its pending row starts
with ``tool:`` and an own check stands in. The top's PHY pins lie on the
partitions' pins by abutment, with no wire for the parasitics check and no
top buffer for the port-buffer check (4,176 nets and 4,194 pins in s30), and
``make check-abutment`` holds each to one top pin on one partition pin.

The replay protocol and the drain loop are model-checked in Murphi (``make
model``), as "Sirente-FCU protocol models" describes.

Mutant survivors
----------------

The partition's draw fell to 24 of 30 against its bar of 26 in the landing
run c02. Run m02 added three checks to the bench, each seen to fail on an
RTL copy broken by hand, and five mutants that had survived runs c02 and m01
are now caught:

- The registers run writes part 7 of sixteen rows again, with the bytes
  they already hold, into every site while each port compares clean flits
  at line rate. Any write that lands in another row shows as records of
  clean flits, which catches the pattern writer's read-start condition and
  its pending address.
- The link partner fails a run when a request arrives after a reset and
  before a new flit, which catches the reset value of the ACK port's
  waiting NAK.
- The acknak run sends both beats of a flit without ``rx_start`` (the
  capture's open-flit condition) and holds a NAK behind a presented ACK
  while ``E`` moves (the waiting NAK's number).

The write data copies of run s06 changed the partition's draw, and one new
survivor cut a term of the tracker's run-end search (25 of 30 in s06). The
acknak run now ends a run of received slots that wraps past slot 63 in every
slot from 1 to 63, one length a round on each port, and checks that exactly
one NAK of ``E`` and then one ACK of the run's end are taken. A copy of the
RTL with that term cut fails it (four errors), and the draw catches 26 of 30
again, and 16 of 20 in control logic (run m03). Sign-off's draws pass at
both levels in runs s21 and s22, as in s08, s09 and s12 to s20.

The survivors below were left by the draws of run m02. None of them can
show at the ports under the specification.

.. list-table::
   :header-rows: 1

   * - Level
     - Survivor
     - Why it cannot show
   * - fcu_port
     - core reset synchronizer's first stage never reset
     - The partition's core reset releases one ``cclk`` cycle early. The
       inputs it guards (``pat_valid``, ``ctl_enable``, ``ctl_offset``) are
       held at their reset values by the top for at least eight more cycles.
   * - fcu_port
     - window writer slot bit 1 cleared between writes
     - The slot register is loaded in the cycle before each use, because a
       flit is classed at most every second ``rxclk`` cycle.
   * - fcu_port
     - the ``rxclk`` side's both-in-reset term of the link reset bridge
     - The ``rxclk`` side clears its notice pointer no sooner than three
       ``rxclk`` cycles after the pin falls. The ``cclk`` side is in reset
       within three ``cclk`` cycles, so it never samples the jump.
   * - fcu_port
     - the last fail-map segment's gate enabled at ``compare_beat == beat``
       alone, without ``compare_valid``
     - The segment then loads outside a flit as well, where nothing reads
       it; the next flit's last beat loads it again before the transfer.
       Sign-off set it aside as equivalent in run s21, but its proof did not
       end in time on the RTL of ``db4bc5e`` (run f02).
   * - fcu_port
     - capture's beat count stuck at 1
     - With two beats a flit the count is 1 whenever a flit is open.
       Otherwise it only masks the tail of a stray beat in the CRC, and the
       next ``rx_start`` beat clears that remainder before any flit's result
       is read.
   * - fcu_port
     - pattern writer's phase sample
     - Parts are captured in the first and the second ``cclk`` cycle of their
       ``hclk`` cycle in turn. That matters only for parts offered in
       consecutive ``hclk`` cycles, which the top never sends.
   * - fcu_port
     - pattern writer's part-valid condition inverted
     - A new part is written one ``hclk`` cycle late, and then again in every
       cycle with no new part. The rewrites put the same bytes into the same
       row.
   * - both
     - a drain read-port copy's beat counter
     - It only moves that copy's read address while its read enable is low.
   * - fcu_top
     - a window memory read enable stuck at 1
     - It adds reads that the compare never loads.
   * - fcu_top
     - reset value of the sequencer's clear request
     - It clears the counters, pass and fail and the log in the first
       ``hclk`` cycle after the core reset. They hold their reset values then,
       and no event or record can reach them in that cycle.
   * - fcu_top
     - ``rxclk`` test multiplexer's scan input
     - It matters in shift mode only.
   * - fcu_top
     - record builder's inverted clock
     - The transfer data register loads at the rising ``cclk`` edge that ends
       the flit's ``map_done`` cycle instead of the falling edge in its
       middle. It takes the same values, and the ``hclk`` register behind it
       reads them after either edge, so only timing changes, which a
       zero-delay simulation does not model.

The record builder's inverted clock was caught in run f01 (by the
port_reset run), once the transfer gate took its enable from
``transfer_enable``. The run test_clocks (commit ``8bc7f05``) holds
``test_mode`` at 1 and catches the partition's ``rxclk`` test multiplexer's
select, which survived every draw before (run f03); a copy with that select
stuck fails it (m07). The top's draw of ``db4bc5e`` left one new survivor:
``map_done_next`` inverted as the load condition of ``map_row``, which only
changes ``map_row`` outside the cycle in which the transfer register reads
it, because a flit's two beats are read back to back (run m06e).

Known weaknesses
----------------

- The top's one-cycle path from the ``cclk`` reset register, on the early
  tap about 500 ps after the root, into the divider at the root kept
  +0.9 ps of setup at SS at the top in rc11 (s24), and in run b01, before
  the partition's ECO, it read -36.1 ps flat. The top's ECO stage now
  searches the early tap's pads too, and in rc12 one pad in LVT gave it
  +14.9 ps (s26); the earlier tap took the ``cclk`` skew across the
  hierarchy from 105.1 to 118.5 ps at SS (k05), 1.5 ps inside its limit.
- The scan inputs' functional bound (2 ns from each scan input to its
  first scan register) is timed only flat, since the partition's view is
  optimistic on the scan inputs (+216.6 ps at SS in rc14's boundary
  model); the top's ECO stage holds it at +20 ps or more (+459.4 ps in
  rc14).
- All bench runs together took 58.4 s in s29 and 54.7 s in s30, on a
  machine that was also laying out the top or running the landing checks,
  over the 40 s that sign-off asks for (47.5 s and 49.5 s in s27 and s28,
  44 s in s25, 34.9 s in f05). The line-rate window and the test-mode run added to it in
  release 1.5, and the reads under repeated clears about 6 us of simulated
  time in release 1.6.
- The register port's acknowledge bound is checked by the bench at an
  ``rclk`` of 2.5 ns (and 10 ns in the workload run's setting), and the
  simulated latencies sit one ``rclk`` cycle below the counted worst case.
  The likely cause, that the port samples ``reg_req`` at the edge on which
  the bench drives it, was inferred and not checked in a waveform.
- The equivalence step fails on a damaged netlist, but a change deep in the
  logic (a hold buffer made an inverter) ended as an undecided proof after
  about 20 minutes rather than as a difference (run eq01).
- The top's ECO stage is a search, and where it ends depends on the
  path it takes: from rc13's routed top it ended at -0.7 ps of flat lag at
  FF, but at -4.1 ps with the trunk splits added as candidates (probe e5),
  and with the pin lag's low end at FF as a firm target it stopped where it
  started, 1.3 ps short (probe e6). In rc11 its second run, with smaller
  ``hclk`` leaf inverters allowed, stopped when its timing sessions ended
  without output, a fault that was not traced.
- One run of the top's ECO stage (probe e3), started from rc13's routed
  database at the same moment as another in the same working folder, read
  that database's setup slack at SS as +20.0 ps, where every other reading
  of it, alone or beside other sessions, gave +4.1 ps. The cause was not
  found; the release run's stage read +4.1 ps and repeated probe e1 exactly.

- The partition's pattern port is driven only by the top's pattern load,
  which offers at most one part per eight register writes. Parts in
  consecutive ``hclk`` cycles, which the partition accepts, are never
  tested, which is why the pattern writer's phase sample survives (run
  m02).
- The bench checks the order of records in the log within each site only,
  and allows up to six records around a link reset or a clear that are
  neither logged nor counted lost. The bench of s21 and s22 still works
  this way.
- The top's layout is built with partition views written from the flow's
  extraction, because it runs beside the partition's sign-off run. Since
  release 1.5 that extraction uses sign-off's rules (probe rx01); before,
  it read 5.6% more wire capacitance (run sv01). The top's
  sign-off, own checks, reports and hand-off read views written from the
  partition's sign-off parasitics. Against flat timing these agree within 5
  ps on every functional class (runs rc8 and rc9), but their setup tables
  read up to 2.7 ps under the partition alone at high input slew on the PHY
  pins with the longest boundary wire (probe vw01), a small optimism at the
  top.
- Half-cycle paths between the two ``cclk`` edges inside the partitions lose
  about 45 ps flat against the partition alone. Where the worst one's clock
  paths part, the early-late spread is 85.5 ps at SS (the derates, and the
  trunk inverters' input capacitance range, which the timer takes low for
  early and high for late), and the timer credits back 40.9 ps of it (probe
  dc01). The partition alone sees its clock ideal at the pin. In rc10 only
  the record transfer gate's enable still misses flat, -24.5 ps at SS on
  four endpoints (+16.1 ps alone). The write data copies in SLVT closed
  their 376 endpoints, and the gate in SLVT would close the enable but lift
  the ``hclk`` lag of its transfer registers to 47.4 ps. Carrying 45 to 50
  ps more uncertainty in the partition did not close the class (run rc4),
  nor did SLVT clock gates, with or without that margin in the repair after
  the tree (runs h01 and h02). Commit ``db4bc5e`` takes the half-cycle path
  away from both gates' enables. Its flat figure is (to be filled from the
  release run).
- The partition's constraints carry the trunks' early-late spread between
  ``hclk`` and ``cclk`` for hold and for setup from ``hclk`` to ``cclk``, but
  not for setup from ``cclk`` to ``hclk``, where the record transfer then
  missed (runs rc3 and c06). That class passes flat in rc5 (+8.9 ps at SS)
  without it, so its margin rests on flat timing of each build.
- Any change before routing moves the routed ``cclk`` and ``hclk`` trunks by
  up to 12 ps at a partition pin (run l01), and a change of the partition's
  views rebuilds the top from its floorplan, so the lag is trimmed by the
  ECO stage on the routed top. Its entries were timed on rc10's rebuilt top
  (probe pl02), with sign-off's extraction of it taken by ``signoff run
  --only parasitics`` into a folder of its own. After any change upstream of
  it, the table must be timed again: rc10's rebuilt top left the pin lag of
  ``u_port3`` at 152.3 ps at SS and the crossing lag at -8.3 ps at FF under
  rc9's table. The stage does not measure for itself, and the flow's own
  extraction reads the trunks up to 17.5 ps faster than sign-off's (run
  l01).
- The lag at the crossing registers misses at FF at ``u_port3``'s phase
  sample (-1.2 ps in rc10, -2.5 in rc9, -7.3 in rc8), and at ``u_port0``'s
  by less. Flat timing reads the partition's lags 8 to 16 ps lower than the
  partition alone (probe cp02), the partition's own lag spreads over 18.8 ps
  at SS and 29.6 ps at FF, and a flavour step at a trunk leaf that lifts the
  least lag at FF by 1 ps lifts the most lag at SS by about 3 ps. The mixes
  of leaf and pad cells that close the FF end put a pin lag at SS over 150
  ps (probe pl02).
- The partition's ECO table names cells that the tree builder created
  (``clkbuf_*``). A rebuilt partition whose tree differs stops the stage on
  a missing instance rather than swapping other cells, and then needs a new
  table. The top's table now names only the trunk leaves that the project's
  trunk script places and the pads nearest them, by count. rc9's entries
  named a tree pad and a repair buffer, and the rebuilt top of rc10 stopped
  on the first.
- The lag checks also count ``part_data`` against its write data copies,
  which the multicycle times a whole cycle apart. Since rc9 those pairs are
  inside the window at every corner, in the partition and flat. The checks
  print only their extreme pair. Probe cp02 read every pair of rc8's
  partition and flat session, and the ECO's runs e04 to e07 only the
  extremes.
- The copies' multicycle assertion is armed at the fourth falling edge with
  the core reset high, since the registers before it have no reset of their
  own. Armed at the first, it fired on random power-up values in sign-off's
  gate-level simulation of s20, before the reset had passed.
- The scan check's polarity lists hold ASAP7 cell names, and an XOR or XNOR
  on a clock path stops it rather than being modelled. Run k01 found the
  two ``CKINVDCx16`` of the top's ``scanclk`` tree missing from them.
- The Murphi models leave out resets of one domain, loss of ACK and NAK
  requests, idle flits and ``LANES`` = 8 ("Sirente-FCU protocol models",
  section "What the models leave out"). No run is recorded for them in the
  runs table.
