Run rc13: release 1.6, the log's register reads and the shipped netlist's proof
===============================================================================

Release 1.5 had two faults. A ``LOG_DATA`` read could go unanswered for as
long as every site failed at line rate while ``seq_clear`` repeated, and the
landing checks proved each level's routed netlist, not the finish's netlist
that ships. This record covers both fixes and run rc13, which laid the top
out again and gives release 1.6 its figures.

The log's register reads
------------------------

The log's memory access stage served a waiting read only in a cycle without
a record write. A clear empties the log, so with clears more often than
every 256 takes the log never filled, the arbiter took an offered record in
every cycle, and the read never got its cycle. With all four sites failing
at line rate (about 2.7 records offered per ``hclk`` cycle) and a clear
every 216 cycles, ``reg_ack`` stayed low until the ports stopped sending.

Commit ``337fe12`` stops the arbiter from granting a site while a read
waits, so the read takes the memory in the cycle after it reaches the log,
and the offered records wait in their site buffers. The interface now
states the bound that this gives (commit ``b75ee85``): ``reg_ack`` rises
within five ``rclk`` and eleven ``hclk`` cycles of ``reg_req`` for a
``LOG_DATA`` read, and within five ``rclk`` and six ``hclk`` cycles for any
other access. The bench's ``all_fail`` run now ends with eight ``LOG_DATA``
reads under clears every 216 and every 137 ``hclk`` cycles, each held to
that bound and required to come while the ports still send (commit
``839a90b``). The bench allows twelve runs, so this part rides at the end of
``all_fail``, and ``+test=log_read_clears`` runs it alone.

On the RTL before the fix the test fails at its first read:

.. code-block:: text

   ERROR: at 31197000: LOG_DATA read 0 in traffic: no reg_ack within 27.17 ns of reg_req

On the fix it passes, and the reads measured 22.5 ns for ``LOG_DATA`` and
15.0 to 17.5 ns for other reads at the bench's ``rclk`` of 2.5 ns (bounds
27.17 and 20.50 ns), with traffic or without, for clear periods of 100, 137,
216 and 250 cycles. The simulated latencies sit one ``rclk`` cycle below the
counted worst case. The likely cause is that the register port samples
``reg_req`` at the edge on which the bench drives it; this was inferred
from the figures and not checked in a waveform.

No other access of the top or the partition waits without bound for a free
cycle of a shared resource (commit ``337fe12`` gives the reasons). The
partition's RTL is unchanged, and its layout and sign-off figures repeat
release 1.5's.

The proof of the shipped netlist (eq01)
---------------------------------------

``make equivalence`` proved each level's routed database, exported, while
the finish writes ``final.v`` from the clock ECO stage's database, which
swaps masters and places and routes those cells again. Commit ``6f76f75``
proves the finish's ``final.v`` of each level instead. Run eq01 checked the
step on rc13's layouts and on two damaged copies of the partition's netlist:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Verdict
     - Time
   * - partition ``final.v``
     - EQUIVALENT
     - 14 s
   * - top ``final.v`` (with the log fix)
     - EQUIVALENT
     - 7 s
   * - partition, output buffer ``output2376`` (drives ``ack_req[0]``) made
       an INVx2
     - NOT-EQUIVALENT, difference found at ``ack_req[0]``; make fails
     - 32 s
   * - partition, hold buffer ``hold10669`` inside a register-to-register
       path made an INVx2
     - INCONCLUSIVE (exit 2), no relation between the registers found within
       the budget; make fails
     - 1,249 s

Both damaged copies fail the step. The second shows that a change deep in
the logic can end as an undecided proof that takes twenty minutes before it
fails, rather than as a difference.

No ECO script or metal patch became unneeded with the new layout: the top's
ECO stage finds its cells by role, and every role found cells again.

Release run
-----------

rc13 built the layouts and signed them off in one clone with a build folder
of its own, in three makes, each stage redone only where its inputs had
changed:

- At ``5d5d93c`` the partition from synthesis to GDS (its files are the
  same at ``b75ee85``). The first make also started the partition's
  sign-off, which was stopped at its lock check, since the bench that
  sign-off runs holds the top's RTL and the new test was not yet written.
- At ``5f9e466`` (the log fix, before the bench test) the partition's
  abstract and the top from synthesis to GDS. The top's layout files are
  the same at ``b75ee85``.
- At ``b75ee85``, ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``,
  which found every layout stage up to date and ran the partition's
  sign-off s27, the top's s28, the own checks k06 and the four-state reset
  check x04, from 02:01 to 04:07 UTC (125.7 minutes: s27 52 minutes and s28
  65 minutes, beside the landing run c25 and the probes below).

While the bench test was being written, probe rp01 ran the partition's
sign-off at ``0613d7a`` (SIGNOFF PASS, the same figures as s27) and probe
rp02 the top's on its views (every check passed but the two ``tool:``
rows and ``record``, whose wire length had moved from rc12's 664,050 um to
610,398 um with the new layout; s28 recorded it). Neither is a sign-off of
this release.

The make ended with status 2 on one own check, the flat ``hclk`` lag at FF
(k06), which ``signoff/pending`` lists.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition (s27)
     - Top (s28)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN, open only on the two ``tool:`` rows (``parasitics``:
       4,176 of 24,388 loaded nets, ``electrical``: 4,194 abutted pins)
   * - setup, worst (mode, corner)
     - +15.0 ps (func SS)
     - +17.7 ps (func SS, the divider's reset input; +14.9 ps in s26)
   * - hold, worst
     - +10.1 ps (shift FF)
     - +3.2 ps (shift FF, a log buffer's scan input; +3.6 ps in s26)
   * - power at line rate, IR drop
     - 221.5 mW, 1.11% (7.8 mV)
     - 901.9 mW, 0.47% (3.3 mV)
   * - clock-pin slew at TT
     - 29.9 ps
     - 46.2 ps
   * - mutants, whole draw and control logic
     - 26 of 30, 16 of 20
     - 28 of 30, 18 of 20
   * - gate-level simulation, coverage
     - 24 of 24, 100% lines and branches
     - 24 of 24, 100% lines and branches
   * - DRC, LVS, equivalence, crossings
     - pass
     - pass (DRC 3,810 s)
   * - bench runs, all together
     - 47.5 s
     - 49.5 s

Both bench figures are over the 40 s that sign-off asks for, on a machine
that also ran the landing checks; the new reads add about 6 us of simulated
time to the bench's 1,104 us.

.. code-block:: text

   SIGNOFF PASS fcu_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  parasitics   0 of 3 items passed, 656 s
           fail SS: 4176 of 24388 loaded nets have no or partial parasitics (unrouted or open?): ack0_ready, ... [open: tool: ...]
   OPEN  electrical   12 of 13 items passed, 656 s
           fail port_buffers: 4194 ports meet logic with no buffer or pad between: ack0_ready, ... [open: tool: ...]
   PASS  drc          3 of 3 items passed, 3810 s
   SIGNOFF OPEN fcu_top (not signed off): 27 passed; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Own checks k06 on the same layouts, with s27's and s28's parasitics. The
partition's figures equal k05's. At the top and flat:

.. list-table::
   :header-rows: 1

   * - Figure
     - rc12 (k05)
     - rc13 (k06)
   * - flat setup at SS, ``cclk`` / ``hclk`` / ``rxclk``
     - +11.7 / +3.9 / +51.3 ps
     - +12.7 / +7.5 / +51.3 ps
   * - flat hold, func, SS / TT / FF
     - +48.4 / +29.5 / +14.3 ps
     - +50.6 / +31.2 / +10.9 ps
   * - flat hold, shift, SS / TT / FF
     - +23.2 / +12.2 / +3.6 ps
     - +21.1 / +10.6 / +3.2 ps
   * - flat ``hclk`` lag at the crossing registers, SS / TT / FF
     - +1.3 to 30.6 / +0.2 to 22.0 / -5.0 to 24.4 ps
     - +4.9 to 31.4 / +0.5 to 25.8 / -5.1 to 27.8 ps (FF fails)
   * - ``hclk`` lag at the partition pins, SS / TT / FF (top ECO stage)
     - 131.8 to 141.2 / 95.6 to 98.7 / 68.9 to 78.6 ps
     - 135.3 to 141.9 / 95.9 to 102.3 / 68.7 to 82.1 ps
   * - flat ``cclk`` and ``hclk`` insertion at SS
     - 616.1 and 632.8 ps
     - 624.3 and 638.0 ps
   * - skew across the hierarchy at SS, ``cclk`` and ``hclk``
     - 118.5 and 87.5 ps
     - 115.1 and 85.3 ps
   * - hold buffers, top and flat
     - 2.00% and 5.55%
     - 1.82% and 5.53%
   * - SLVT share, top and flat
     - 16.4% and 12.8%
     - 21.1% and 13.3%
   * - scan inputs' functional bound, flat at SS (top ECO stage)
     - +306.6 ps
     - +452.1 ps

The lag's low end at FF is still ``u_port3``'s ``part_addr[1]`` pair, and
``u_port3``'s pin lag at FF is 68.7 ps against the window's 70. The
boundary model of rc13 (``make boundary-model RUN=rc13``) agrees with flat
timing within 4.0 ps on every functional class; the scan classes differ by
15.6 to 255.7 ps, and the view is optimistic only on the scan inputs in
``func`` (+215.2 ps at SS, +140.9 ps at FF). The hold report was written
again from rc13 (``make hold-report RUN=rc13``).

Landing checks
--------------

c25 ran ``.ci/run`` in a clean clone of ``b75ee85`` with an empty
``HOME``: 10 of 10 steps in 1,946 s, beside rc13's sign-off. Its
equivalence step proved both levels' ``final.v`` (EQUIVALENT, 18 s for
both). c26 ran them again at ``c2f28e1``, the commit that records rc13
and brings the documents to it: 10 of 10 in 1,896 s.

Not run: the bench test on the gate-level netlists outside sign-off (its
gate-level simulation ran every bench run, the new reads included, 24 of
24 at both levels), and the equivalence step with a damaged top netlist.
