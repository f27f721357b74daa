Sirente-FCU interface
=====================

This page says what is seen at the ports and registers of Sirente-FCU, the
flit compare unit of the four-site PCIe 6.0 tester. It is written so that a
testbench and a reference model can be built from it alone. Sizes are given
for ``LANES`` = 16, the planned build. With ``LANES`` = 8 a beat is 512 bits
and a flit takes four beats, and every rule below holds with those figures.

Flit format
-----------

A flit is 256 bytes. Byte ``i`` of a beat is ``rx_data[8*i+7:8*i]``, and beat
``b`` carries flit bytes ``128*b`` to ``128*b+127`` (``64*LANES/8`` bytes a
beat in general).

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 235
     - TLP area, the bytes that are compared
   * - 236
     - flit type: bit 0 set for a payload flit, clear for an idle flit; bits 7:1 are ignored
   * - 237, 238
     - sequence number: bits 7:0 in byte 237, bits 9:8 in bits 1:0 of byte 238; the rest of byte 238 is ignored
   * - 239 to 241
     - reserved DLP bytes, covered by the CRC and otherwise ignored
   * - 242 to 249
     - CRC, most significant byte first (byte 242 holds CRC bits 63:56)
   * - 250 to 255
     - FEC check bytes, already used by the PHY and ignored here

The CRC is CRC-64 with the polynomial ``0x42F0E1EBA9EA3693``, an initial value
of zero, no reflection and no final XOR. It runs over bytes 0 to 241 in order,
each byte most significant bit first. A flit whose computed CRC differs from
bytes 242 to 249 is bad.

Example: 242 bytes of zero give a CRC of zero. Bytes 0 to 241 equal to
``i mod 256`` give the CRC computed by ``crc64`` in the reference model, which
the bench checks against a fixed value in ``tests/cases/crc_vectors.txt``.

PHY receive port
----------------

.. list-table::
   :header-rows: 1

   * - Port (partition / top)
     - Dir
     - Clock
     - Meaning
   * - ``rxclk`` / ``rxclk<n>``
     - in
     -
     - recovered clock, 1.0 GHz
   * - ``rx_rst_n`` / ``rx<n>_rst_n``
     - in
     - async
     - link reset, active low
   * - ``rx_valid`` / ``rx<n>_valid``
     - in
     - ``rxclk``
     - a beat is on ``rx_data``
   * - ``rx_start`` / ``rx<n>_start``
     - in
     - ``rxclk``
     - the beat is beat 0 of a flit
   * - ``rx_fec[1:0]`` / ``rx<n>_fec[1:0]``
     - in
     - ``rxclk``
     - FEC status of the beat: 0 clean, 1 corrected, 2 and 3 uncorrectable
   * - ``rx_data[1023:0]`` / ``rx<n>_data[1023:0]``
     - in
     - ``rxclk``
     - beat data

Beats of one flit need not be in consecutive cycles. A flit is taken only as a
beat with ``rx_start`` followed by the rest of its beats, each without
``rx_start``. A beat with ``rx_start`` that arrives while a flit is incomplete
discards the incomplete flit and starts a new one. A beat without ``rx_start``
while no flit is open is discarded. A flit is bad when any of its beats has
``rx_fec`` of 2 or 3, or its CRC fails. A discarded or truncated flit is never
classed, so it posts nothing and changes no state.

Sequence tracker
----------------

Each port keeps the next expected sequence number ``E`` (10 bits), the drain
head ``H`` (the sequence number of the next flit that the drain will compare,
as seen by the receive side), a received bit and a busy bit for each of the 64
slots. Slot ``s`` of sequence number ``n`` is ``n mod 64``. Distances are
taken modulo 1,024. After reset ``E`` and ``H`` are 0 and every bit is clear.

A complete flit with sequence number ``n`` is classed when its last beat is
decoded, from the state at that moment:

.. list-table::
   :header-rows: 1

   * - Class
     - Condition, first that applies
     - Action
   * - idle
     - flit type bit clear
     - dropped, nothing posted
   * - duplicate
     - ``(E - n) mod 1024`` is 1 to 64, or ``n`` is in the window and its slot is received
     - dropped, an ACK of ``E - 1`` is posted if its CRC is good
   * - out of window
     - ``(n - H) mod 1024`` is 64 or more
     - dropped, nothing posted
   * - refused
     - slot ``n mod 64`` is busy
     - not written, treated as a missing flit
   * - written
     - otherwise
     - both beats written to the slot, the slot marked busy

The CRC result arrives a few cycles after the class. Only a flit that was
written can change the slot's state, move ``E`` or cause a notice:

.. list-table::
   :header-rows: 1

   * - Flit
     - CRC and FEC good
     - Bad
   * - written
     - slot marked received and busy cleared, insert notice posted to the
       drain, ``E`` advanced past every received slot in order (but never
       beyond ``H + 64``), ACK of the new ``E - 1`` posted when ``E`` moved
     - busy cleared, NAK of ``E`` posted
   * - not written (idle, duplicate, out of window, refused)
     - action of the class only
     - NAK of ``E`` posted, unless the flit was idle

A written good flit with ``n`` not equal to ``E`` leaves a gap, and posts a NAK
of ``E`` if none has been posted since ``E`` last moved. A bad flit always posts
a NAK of ``E``, so a lost replay is asked for again, and that NAK counts as
posted for the gap rule.

A flit's CRC result reaches the tracker four ``rxclk`` cycles after the cycle
in which its last beat is on the pins. A flit whose last beat follows within
three cycles is classed before that result, so it finds the earlier flit's
slot busy, and ``E`` and the received bits as they were. With ``LANES`` = 8
every flit is classed after the previous result, and the refused class does
not occur. ``H`` follows the drained count one step per ``rxclk`` cycle,
starting two cycles after the count changes. A slot keeps its received
bit after ``E`` passes it, until the drain has read it. The receive side learns
this as the drain head returns, and each step of ``H`` clears the received bit
of the slot that ``H`` leaves.

The port assumes that the device has at most 960 flits unacknowledged (1,024
less the window). A device with more can have an old flit written and compared
as a new one. A flit lost with no later flit behind it is recovered only by the
device's replay timer, since the port posts a NAK only when a later good flit
or a bad flit arrives.

The window is ``[E, H + 64)``. A flit of the window always finds its slot free
of any older flit, because the slot's previous flit was ``n - 64``, which is
below ``H``.

Example: ``E`` = 5 and ``H`` = 3. Flit 7 is written and passes, so slot 7 is
received and a NAK of 5 is posted. Flit 5 then passes: ``E`` becomes 6, and an
ACK of 5 is posted. Flit 6 passes: ``E`` becomes 8, skipping the received
slot 7, and an ACK of 7 is posted.

ACK and NAK port
----------------

.. list-table::
   :header-rows: 1

   * - Port (partition / top)
     - Dir
     - Meaning
   * - ``ack_valid`` / ``ack<n>_valid``
     - out
     - a request is on ``ack_req``
   * - ``ack_ready`` / ``ack<n>_ready``
     - in
     - the transmit link layer takes the request
   * - ``ack_req[11:0]`` / ``ack<n>_req[11:0]``
     - out
     - bits 11:10 kind (1 ACK, 2 NAK), bits 9:0 sequence number

A request is taken in a cycle where ``ack_valid`` and ``ack_ready`` are both
high. Every ACK names ``E - 1`` as it stands when the ACK is posted, after the
flit's CRC result, so the ACK numbers at the port never go back. A NAK of ``n``
also acknowledges every flit up to ``n - 1``, and no NAK names a number below
an ACK posted before it. The request on ``ack_req`` is held apart from the
pending ACK and NAK: a request posted while ``ack_ready`` is low replaces only
the pending request of its kind, and the NAK is loaded first when the presented
one is taken. While ``ack_valid`` is high and ``ack_ready`` low, ``ack_req`` holds.
The port keeps one pending ACK and one pending NAK. A new ACK replaces the
pending one, so acknowledgements are merged and the latest wins. A new NAK
replaces a pending NAK, whose number it equals or passes. A pending NAK is
never dropped by an ACK, and it keeps the number it was posted with even when
``E`` moves before it is taken. When both are pending and the port is free,
the NAK goes first. A request posted in a cycle in which the port is free or
its request is taken is loaded in a later cycle. With the port free, a request
caused by a flit is presented seven ``rxclk`` cycles after the cycle in which
the flit's last beat is on the pins. An ACK of ``E - 1`` means that every flit
up to and including ``E - 1`` was received, and a NAK of ``E`` asks for a
replay from ``E``.

No request is posted and ``ack_valid`` stays low while any part of the port is
in reset. It falls on the first ``rxclk`` edge at which the reset reaches the
receive logic. A pending request is lost in a reset.

Drain and compare
-----------------

The drain takes insert notices from the receive side, keeps a valid bit for
each slot and drains in sequence order: when the head slot is valid (or
becomes valid in the same cycle), it reads the slot's beats in consecutive
``cclk`` cycles, clears the valid bit, advances the head and returns the head
to the receive side. With a backlog a port compares one flit every two
``cclk`` cycles (``32/LANES`` cycles in general).

The flit with sequence number ``n`` is compared with pattern row
``(n + offset) mod 64``, where ``offset`` is the site's pattern offset
register. Byte ``i`` of the TLP area fails when it differs from byte ``i`` of
the row and the mask bit ``i/2`` of the row is clear. A flit fails when any
byte fails. While the site's compare enable is low, flits are drained and
freed but not counted and no record is made. The compare enable and the
pattern offset apply to a flit as they stand when its compare completes and
when it is taken, so the flits in the compare pipeline when either changes (at
most three) may fall on either side.

Pattern memory
--------------

A pattern row is 2,048 bits. Bits ``8*i+7:8*i`` hold expected byte ``i``
(``i`` = 0 to 235), bit ``1888 + j`` masks bytes ``2*j`` and ``2*j+1`` when set
(``j`` = 0 to 117), and bits 2006 to 2047 are unused. The memory is loaded in
256-bit parts (part ``k`` holds row bits ``256*k+255:256*k``) through the
pattern registers. A load and a compare of the same row may meet. The compare
then sees each 256-bit part either wholly before or wholly after the load,
and which one is free. The pattern memory is not cleared by reset.

Fail records and the log
------------------------

A failing flit of an enabled site makes a 256-bit record:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 235:0
     - byte-fail map, bit ``i`` for TLP byte ``i``
   * - 245:236
     - sequence number
   * - 251:246
     - pattern row used
   * - 253:252
     - site (0 in the partition, set by the top)
   * - 255:254
     - zero

Each partition hands records to the top through a four-entry record FIFO. A
record that finds it full is dropped and counted as lost, so the drain never
waits for the log. A record that arrives in the ``hclk`` cycle in which the top
takes a record from a full FIFO is kept, not lost. The top holds up to two
records of each site in a buffer between that FIFO and the log, and a site
offers a record to the log while its buffer holds one. The top's ``rec_ready``
is a register, high in every cycle in which the buffer has room for the record
on offer. The top takes at most one record per ``hclk`` cycle into the
log, choosing round robin among the sites that offer one, starting after the
last site served (site 0 first after reset). The log keeps the first 256
records that it takes, in the order taken. Once it holds 256, records are still
taken from every offering site at once and counted as lost. The fail, flit and
lost counters count every event, so the log is a sample and the counters are
exact.

Log record ``r`` is read as eight 32-bit words, word ``w`` holding record bits
``32*w+31:32*w``.

Partition interface to the top
------------------------------

All of these are on ``hclk``, on the partition's north edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``cclk``, ``hclk``
     - in
     - compare clock and its half
   * - ``cclk_rst_n``
     - in
     - core reset, active low, asynchronous
   * - ``pat_valid``
     - in
     - a pattern part is on ``pat_addr`` and ``pat_data`` (one per ``hclk`` cycle at most, always taken)
   * - ``pat_addr[8:0]``
     - in
     - bits 5:0 row, bits 8:6 part
   * - ``pat_data[255:0]``
     - in
     - pattern part
   * - ``rec_valid``, ``rec_ready``, ``rec_data[255:0]``
     - out, in, out
     - fail records, valid/ready, ``rec_valid`` and ``rec_data`` hold until the record is taken
   * - ``evt_flit``
     - out
     - one pulse per compared flit of an enabled site
   * - ``evt_fail``
     - out
     - one pulse per failing flit of an enabled site, with ``evt_flit``
   * - ``evt_lost``
     - out
     - one pulse per record dropped at the record FIFO
   * - ``ctl_enable``
     - in
     - compare enable of the site
   * - ``ctl_offset[5:0]``
     - in
     - pattern offset of the site

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``rclk``
     - in
     - register clock, 100 MHz
   * - ``rclk_rst_n``
     - in
     - register port reset, active low, asynchronous
   * - ``reg_req``
     - in
     - request
   * - ``reg_write``
     - in
     - 1 write, 0 read
   * - ``reg_addr[15:0]``
     - in
     - byte address, bits 1:0 ignored
   * - ``reg_wdata[31:0]``
     - in
     - write data
   * - ``reg_ack``
     - out
     - acknowledge
   * - ``reg_rdata[31:0]``
     - out
     - read data, valid while ``reg_ack`` is high after a read

The handshake has four phases on ``rclk``. The host raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until it
sees ``reg_ack``. The FCU does the access and raises ``reg_ack``. A write
reaches the partitions before ``reg_ack`` rises. The host then
lowers ``reg_req``, and the FCU lowers ``reg_ack``. A new request may start in
the cycle after ``reg_ack`` is seen low. Reads of unmapped addresses return
zero, and writes to them or to read-only registers do nothing, with the usual
acknowledge.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 0x46435501
   * - 0x0004
     - ``SITE_ENABLE``
     - RW
     - bits 3:0, compare enable of each site (reset 0)
   * - 0x0008
     - ``STATUS``
     - RO
     - bits 3:0 pass, bits 7:4 fail (as ``seq_pass`` and ``seq_fail``), bit 8 log full
   * - 0x000C
     - ``CLEAR``
     - WO
     - writing bit 0 set clears every counter, the log and pass/fail (``LOG_ADDR`` keeps its value)
   * - 0x0010 + 4n
     - ``OFFSET<n>``
     - RW
     - bits 5:0, pattern offset of site ``n`` (reset 0)
   * - 0x0020 + 4n
     - ``FLITS<n>``
     - RO
     - compared flits of site ``n``, 32 bits, wrapping
   * - 0x0030 + 4n
     - ``FAILS<n>``
     - RO
     - failing flits of site ``n``
   * - 0x0040 + 4n
     - ``LOST<n>``
     - RO
     - records of site ``n`` lost at its record FIFO or at a full log
   * - 0x0050
     - ``LOG_COUNT``
     - RO
     - records in the log, 0 to 256
   * - 0x0100
     - ``PAT_ADDR``
     - RW
     - bits 5:0 word (32 bits) within the row, bits 11:6 row, bits 19:16 site mask
   * - 0x0104
     - ``PAT_DATA``
     - WO
     - pattern word; each write advances the word field of ``PAT_ADDR``, wrapping from 63 to 0 and the row by one
   * - 0x0108
     - ``LOG_ADDR``
     - RW
     - bits 2:0 word, bits 10:3 record
   * - 0x010C
     - ``LOG_DATA``
     - RO
     - log word at ``LOG_ADDR``; each read advances ``LOG_ADDR`` by one word, wrapping at 2,048

Bits that the map does not name read 0 and ignore writes.

Pattern words are collected eight at a time: word ``w`` of a row fills bits
``32*(w mod 8)+31:32*(w mod 8)`` of part ``w/8``, and the write of a word with
``w mod 8`` = 7 loads the part into every site whose mask bit is set. A
partly written part is never loaded, and a write to ``PAT_ADDR`` starts a new
part.

Counters, pass and fail count the events of the cycle in which ``CLEAR`` takes
effect, so a counter can read 1 just after a clear (``LOST`` can read 2, for a
record lost at its FIFO and one lost at the full log in the cycle before the
clear). In that cycle the log counts as empty, so at most one record is taken,
and it is written as record 0. Records of flits compared before a clear that
have not reached the log are logged after it. Reads of ``CLEAR`` and
``PAT_DATA`` return zero. ``PAT_ADDR`` and ``LOG_ADDR`` reset to 0 with
``cclk_rst_n``, and the row field of ``PAT_ADDR`` wraps from 63 to 0. The site
last served by the log is the last site whose record was written into it;
records taken at a full log do not move it. A ``LOG_DATA`` read takes the
log's memory in the cycle after it reaches the log, and in that cycle the log
takes no record. Offered records wait in their site buffers, and one that then
finds its site's FIFO full is lost and counted in ``LOST``. From ``reg_req``
rising, ``reg_ack`` rises within five ``rclk`` cycles and eleven ``hclk``
cycles for a ``LOG_DATA`` read, and within five ``rclk`` cycles and six
``hclk`` cycles for any other access, whatever the traffic and the clears. A
request raised while ``rclk_rst_n`` or ``cclk_rst_n`` is low, or before the
fifth ``rclk`` edge after it rises, counts from that fifth edge. A read of a
log record that is being written in the same access returns either the old or
the new word, and which one is free.

Sequencer interface
-------------------

All on ``hclk``, timed against the forwarded clock ``seq_hclk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``seq_hclk``
     - out
     - forwarded ``hclk``
   * - ``seq_run``
     - in
     - compare enable for every site, ANDed with ``SITE_ENABLE``
   * - ``seq_clear``
     - in
     - a one-cycle pulse does what a write of ``CLEAR`` does
   * - ``seq_pass[3:0]``
     - out
     - site has compared a flit since the last clear and none failed
   * - ``seq_fail[3:0]``
     - out
     - site has seen a failing flit since the last clear

A ``seq_clear`` and a ``CLEAR`` write in the same cycle act as one clear.

Test ports
----------

``scanclk``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` are at
the west edge of the top and on each partition's north edge. ``test_mode`` and
``scan_en`` are 0 in functional use. The partition has eight chains
(``scan_in[7:0]``, ``scan_out[7:0]``). The top has 34: chains 0 and 1 are its
own, and chain ``2 + 8*n + k`` is chain ``k`` of partition ``n``.

With ``test_mode`` at 1, every clock tree of the unit takes ``scanclk`` in
place of its functional clock (``cclk``, ``hclk`` and ``rclk`` at the top, and
``rxclk`` in each partition). With ``scan_en`` at 0 the logic then runs on
``scanclk``, and since ``cclk`` and ``hclk`` take the same edges, ``FLITS``
counts each compared flit twice.

Resets
------

Each raw reset is asserted asynchronously and reaches its logic through a
synchronizer, two ordinary registers behind it, and a handshake with every
domain on the other side of a crossing that it touches. Assertion therefore
also reaches the logic on a clock edge, a few cycles after the pin falls.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum low time
   * - ``cclk_rst_n``
     - every ``cclk`` and ``hclk`` register, each port's tracker, writer, CRC and notice queue, the register port's ``rclk`` side
     - 100 ns
   * - ``rx<n>_rst_n``
     - port ``n``'s ``rxclk`` logic, its notice queue, drain state and record builder and FIFO
     - 16 ns
   * - ``rclk_rst_n``
     - the register port's handshake on ``rclk`` and ``hclk`` (the registers keep their values)
     - 100 ns

Each minimum low time counts with the clocks of the logic that the reset
clears running. A port whose ``rxclk<n>`` did not run through the last 16 ns
of a reset that clears its logic (``rx<n>_rst_n`` or ``cclk_rst_n``) must take
``rx<n>_rst_n`` again once ``rxclk<n>`` runs.

No port accepts a transfer while the logic behind it is in reset: ``reg_ack``,
``rec_ready``, ``rec_valid``, ``ack_valid`` and every ``evt_*`` output stay low,
and ``pat_valid`` and PHY beats are ignored. A pattern part offered from the
sixth ``hclk`` edge after ``cclk_rst_n`` rises is taken, and one offered at
the fifth may be. A part taken before the reset reaches the partition is
always written. Neither side of a crossing leaves reset until both sides have
been reset, so pointers and handshakes start in step. Registers, counters and
the log keep their contents across resets that do not clear them.

A port whose tracker was reset (by ``cclk_rst_n`` or its ``rx<n>_rst_n``)
restarts at ``E`` = 0. The device must restart its link numbering at 0 too.
Until it does, its flits are dropped as out of window without an ACK or NAK,
except sequence numbers 960 to 1023, which are duplicates and post an ACK of
1023.
Flits that were acknowledged but not yet compared when the reset hit are lost,
and are not counted.

A ``rx<n>_rst_n`` alone leaves the other ports, the counters and the log
untouched. Records that it clears are not counted in ``LOST<n>``. A
``rclk_rst_n`` alone aborts an access in flight, which then has no effect if
it was a read (a ``LOG_DATA`` read may or may not have advanced ``LOG_ADDR``)
and either takes effect or not if it was a write. ``reg_ack`` is low from the
fourth ``rclk`` edge after ``rclk_rst_n`` or ``cclk_rst_n`` falls.
