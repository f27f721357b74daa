Run m06: the falling-edge enable registers
==========================================

Commit ``db4bc5e`` gives the record transfer gate its enable from a new
falling-edge register, ``u_record.transfer_enable``, loaded from
``u_compare.map_done_next``, and turns the pattern writer's ``load_data``
into a falling-edge register loaded from ``capture``. Both gates still open
at the same falling edge as before, so the bench should see no change, and a
copy with either register one cycle off should fail it. We checked both on
that commit.

Function checks
---------------

Sign-off's lock, design, bench, coverage and mutant checks ran on both levels
(``make bench`` as f01 and ``make bench-port`` as f02, four threads each, in
folders of their own). The two ran side by side on a machine shared with a
full rebuild. The bench check took 305 and 309 s, of which the runs
themselves took 32.7 and 35.2 s, and the mutant draws took 978 and 789 s.
The four-state reset check (``make xcheck``, x01) passes.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Bench
     - Coverage, lines and branches
     - Mutants, whole draw (bar 26)
     - Mutants, control logic (bar 14)
   * - f01
     - fcu_top
     - 20 of 20 items
     - 100% (712, 232)
     - 27 of 30
     - 18 of 20
   * - f02
     - fcu_port
     - 17 of 17 items
     - 100% (446, 138)
     - 25 of 30, fails
     - 16 of 20

The top's survivors are numbers 10, 18, 28 and 101, which also survived in
s22, and one new one, 108, which inverts ``map_done_next`` as the load
condition of ``u_port2.u_compare.map_row``. s22's survivor 90 (the record
builder's inverted clock) is now caught by port_reset. The gate's enable
now stands half a cycle earlier, so a gate on the rising edge opens at the
edge that loads the last segment and ``map_row``, and the transfer register
takes their old values.

Survivor 108 can't show at the ports in functional mode. ``map_row`` is read
only by the transfer register, at the falling edge in the ``map_done``
cycle. The mutant loads it in every cycle except the last-beat cycle, so at
that edge it holds ``compare_row`` from one cycle earlier. ``compare_row``
changes only when a first beat is read, and a flit's two beats are read in
consecutive cycles, so that value is the same. The mutant's later loads come
after the transfer. Only the gate's scan test enable, which is held at 0 in
function, would let them through. A copy with this change in all four ports
passes the bench (m06e).

The partition's survivors 5, 10, 15 and 18 (whole draw) and 95, 100, 104 and
107 (control logic) are s21's survivors, the control ones numbered one
higher. The extra one is number 3, which sticks ``compare_valid`` at 1 in the
enable of the last fail map segment's gate. In s21 sign-off set the same
mutant aside by rule, without proof, and the draw caught 26 of 30. In f02
sign-off's analysis of it ended without a result, so the mutant counts as a
survivor and the whole draw misses its bar by one. The extra loads happen
only while ``compare_beat`` shows the last beat with ``compare_valid`` low.
That needs a reset between a flit's two beat reads (or a power-up value),
and such a flit never reaches the transfer. The next flit loads the segment
again at its own last beat, before its transfer. A copy with this change
passes the bench (m06f). We did not find out why the analysis no longer
ends. The only change on the path from that segment to the ports is
``transfer_enable``.

No bench check can catch either mutant, so the bench is unchanged. The
partition's mutant check fails in f02, and it is not on ``signoff/pending``.

Copies with an enable one cycle off
-----------------------------------

Each copy is a clone of ``db4bc5e`` outside the repository with one RTL
edit, and only sign-off's bench check was run on the top
(``signoff run signoff/fcu_top.toml -j 4 --only bench``, each into a folder
of its own):

- m06a: ``transfer_enable`` loaded from ``map_done``, one cycle late.
- m06b: ``load_data`` loaded from a rising-edge copy of ``capture``, one
  cycle late.
- m06c: ``transfer_enable`` loaded from ``read_active`` with ``read_beat``
  at the last beat, one cycle early (the compare's ``map_done`` itself is
  unchanged).
- m06d: ``load_data`` loaded from the next state of ``capture`` (the phase
  sample's change and the next state of ``part_valid``), one cycle early.
- m06e and m06f: mutants 108 and 3 above, made by hand.

.. list-table::
   :header-rows: 1

   * - Design
     - Bench runs
     - Result
   * - ``db4bc5e`` (f01)
     - 11 of 11 (20 of 20 items)
     - pass
   * - m06a, ``transfer_enable`` late
     - 0 of 11
     - fail, each run stops after 5 errors
   * - m06b, ``load_data`` late
     - 0 of 11
     - fail, each run stops after 5 errors
   * - m06c, ``transfer_enable`` early
     - 0 of 11
     - fail, each run stops after 5 errors
   * - m06d, ``load_data`` early
     - 0 of 11
     - fail, every run stops on ``data_copy_multicycle`` in ``u_port0``
   * - m06e, mutant 108
     - 11 of 11 (20 of 20 items)
     - pass
   * - m06f, mutant 3
     - 11 of 11 (20 of 20 items)
     - pass

In each copy the first errors of the runs fall into at most three kinds.
Hex records are cut short here:

.. list-table::
   :header-rows: 1

   * - Copy
     - Runs
     - First error of the first run of its kind
   * - m06a
     - acknak, busy_slot, port_reset, replay, reset_each, both reset_min
     - ``log record 0 (site 2 seq 2 row 40) matches no failing flit``
   * - m06a
     - all_fail, registers, workload
     - ``log record 1 (site 1 seq 0): read 1000...0000, expected 1440...0000``
   * - m06a
     - reset_sweep
     - ``reset 8.30 ns into a record: logged 0000...0000, expected 0000008000...0000``
   * - m06b
     - acknak, busy_slot, port_reset, replay, reset_each, both reset_min, workload
     - ``log record 0 (site 0 seq 0 row 0) matches no failing flit``
   * - m06b
     - all_fail, registers
     - ``log record 0 (site 0 seq 0): read 00000ccfcfcb...0cc3, expected 0000008000...0000``
   * - m06b
     - reset_sweep
     - ``reset 8.30 ns into a record: logged 00000ccfcfcb...0cc3, expected 0000008000...0000``
   * - m06c
     - acknak, busy_slot, port_reset, replay, reset_each, both reset_min, workload
     - ``log record 0 (site 2 seq 2 row 40) matches no failing flit``
   * - m06c
     - all_fail, registers
     - ``log record 0 (site 0 seq 0): read 0000...0000, expected 0000008000...0000``
   * - m06c
     - reset_sweep
     - ``core reset 9.6 ns into a pattern load: 1 records, first 0080200000...0000``
   * - m06d
     - all 11
     - ``pattern writer: write data copy 0 taken half a cycle after part_data changed``

In m06a the record FIFO takes the transfer data at the ``hclk`` edge inside
the transfer window. When that edge comes before the late load, the entry
holds the previous flit's map. In m06b the macros write at the rising edge
before the late copies load, so a row that is written at once gets the
previous part's data and clean flits fail. A write deferred by a read comes
one edge later and still finds the right data. The ``data_copy_multicycle``
assertion does not fire there, since ``part_data`` has not moved again by
the late edge. In
m06c the transfer comes before the last segment and ``map_row`` are loaded.
m06d loads the copies half a cycle after ``part_data`` changes, which is
what the assertion checks.

Not run: gate-level simulation, the partition's bench on the copies, and a
whole sign-off of the new RTL.

The partition's draw in f02 fell one short of its bar. Its new survivor,
mutant 3, holds the last fail-map segment's gate enable at
``compare_beat == beat`` alone; it changes the segment only outside a flit,
where nothing reads it, and sign-off had set it aside as equivalent in s21,
but its proof no longer ended in time. The bench gained a test-mode run
instead (``test_clocks``, commit ``8bc7f05``), which catches the older
survivor on the ``rxclk`` test multiplexer's select (mutant 18): f03 caught
26 of 30 and 16 of 20 at the partition, and a copy with that select stuck
fails the run (m07). Run f05 repeated the function checks on ``8bc7f05``,
with the workload's line-rate window in: both levels pass, the top with 28
of 30 and 18 of 20 and the partition with 26 of 30 and 16 of 20, and all
runs together take 34.9 s.
