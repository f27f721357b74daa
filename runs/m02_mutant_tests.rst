Run m02: bench checks for the mutant survivors
==============================================

Sign-off's lock, design, bench, coverage and mutant checks ran on both
levels at four threads, the partition first and the top after it, with the
bench of commit ``7a4eb58``. The RTL is the same as in c02. Both levels pass
every one of these checks, and the rows for the partition's mutants and for
coverage at both levels came out of ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - m02
   * - fcu_port, whole draw
     - 24 of 30, bar 26 (c02)
     - 26 of 30
   * - fcu_port, control logic
     - 16 of 20, bar 14 (c02)
     - 16 of 20
   * - fcu_top, whole draw and control logic
     - passed with eight survivors (m01)
     - 27 of 30 and 18 of 20, five survivors
   * - lines and branches, both levels
     - 100%
     - 100%

Three things were missing from the bench. First, pattern writes hardly ever
met a compare read. The old load test sent a flit every 16 ``rxclk`` cycles,
so a mutant that lets a pattern write through in a read cycle (it writes the
part into the row being read) survived, and so did one that never loads the
address of a deferred write. The registers run now writes part 7 of rows 8
to 23 again, with the bytes they already hold, into all four sites while
every port compares clean flits at line rate. A compare then starts every
third ``cclk`` cycle, so about a third of the writes meet a read. No flit may
fail, so a part that lands in the wrong row shows as log records of clean
flits. The rewrite takes the registers run from 138 to 156 us of simulated
time (4.6 to 5.4 s), and the eleven runs took 35.8 s together when the bench
check ran alone, against about 35 s before.

Second, nothing checked for requests after a reset. The link partner now
fails a run when a request is taken after its port's reset pin has been low
for eight ``rxclk`` cycles, and before a whole flit has been sent since the
pin rose. This check also runs at power-up. A mutant that sets the waiting
NAK in reset presents a NAK right after every reset.

Third, the acknak run gains the two cases that had been written but not
landed. One sends both beats of a flit without ``rx_start``, which must post
nothing. The other holds a NAK behind a presented ACK while ``E`` moves.

Each new check was seen to fail once on an RTL copy broken by hand in the
build folder, which was never committed:

.. list-table::
   :header-rows: 1

   * - Check
     - Broken copy
     - Run
     - First lines printed
   * - pattern rewrite
     - ``write_request`` without ``!read_start``
     - registers
     - ``log record 213 (site 2 seq 222 row 4) matches no failing flit``
   * - pattern rewrite
     - ``pending_addr`` never loaded
     - registers
     - ``log record 230 (site 3 seq 257 row 0) matches no failing flit``
   * - request after a reset
     - ``nak_waiting`` reset to 1
     - port_reset
     - ``port 0 at 128000: request 800 taken with no flit sent since the reset``
   * - stray flit
     - the capture's open-flit condition inverted
     - acknak
     - ``port 0 script word 35: extra request 809``
   * - held NAK
     - ``nak_waiting_seq`` loaded in every cycle
     - acknak
     - ``port 2 held NAK case request 1: read 2053 (0000000000000805), expected 2051 (0000000000000803)``

Each run ended with BENCH FAIL. The mutant runs agree. In the partition's draw
the read-start mutant was caught by the registers run and the waiting NAK's
reset value by port_reset. In the top's draw the pending address was caught
by registers, and the open-flit condition and the waiting NAK's number by
acknak.

The survivors left at both levels, and why none of them can show at the
ports, are listed in the verification document (Sirente-FCU verification,
Mutant survivors).

When the mutant checks ran, the machine was shared with other jobs. The bench
check then reported the runs at 41 to 56 s in all, and printed a note that
over 40 s slows gatesim and the mutants. That note is not a failure. Gatesim
was not run with the new bench, and neither were the landing checks in a
clean clone.
