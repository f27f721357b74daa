Probe cp01 and run p02: the partition's clock checks against its half-cycle paths
=================================================================================

Two of the partition's own clock checks miss on the layout of runs s08 to
s14: the ``cclk`` tree reaches 315.8 ps at SS against 300, at the clock pin
of a pattern memory (``u_pattern.g_part[4].u_ram.u_macro``), and the
``hclk`` lag at the crossing registers reaches 48.6 ps against 40. Both
could be met by moving clock arrivals inside the partition, but each move
takes margin from the half-cycle paths from the falling-edge write data
copies (``u_pattern.u_writer.g_row[*].data_copy``) into the pattern
memories. Probe cp01 measured how much, in timing sessions of rc8's final
partition with sign-off's parasitics and the partition's own constraints.
Cells were swapped in the session only, so every variant is an estimate:
placement and parasitics stay as built.

Baseline
--------

At SS the memory clock pins arrive at 283.8 to 315.8 ps and the registers at
267.6 to 297.4 ps. The copies arrive at 270.5 to 278.0 ps, and their paths
into the memories have 26.6 ps of setup slack (the record's transfer gate,
the partition's worst path, has 12.1 ps). The lag check names only its
extreme pair, but 1,206 register pairs lag by more than 40 ps at SS, in
three groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Pairs over 40 ps, SS
     - Most lag, SS / TT / FF (ps)
   * - ``part_data`` against the write data copies (multicycle)
     - 439
     - 48.6 / 44.1 / 42.2
   * - ``u_record.transfer_data`` against ``entry_data``
     - 750
     - 46.8 / 39.3 / 36.4
   * - ``u_pattern.g_part[0]`` and ``[1]`` ``part_addr``
     - 6
     - 43.4 / 34.6 / 29.5

So the partition's lag miss at SS is not only the pair under the multicycle,
as the pending list had it: the record's transfer registers miss by 6.8 ps.
At TT and FF only the multicycle pair is over 40.

Variants
--------

.. list-table::
   :header-rows: 1

   * - Variant, SS
     - ``cclk`` tree, memory / register
     - lag, copies
     - copies into memories, setup
   * - baseline
     - 315.8 / 297.4
     - 48.6
     - 26.6
   * - memory clock buffers ``BUFx12f`` (from ``BUFx6f``)
     - 310.7 / 299.6
     - 48.6
     - 20.3
   * - memory clock buffers ``BUFx16f``
     - 312.8 / 299.6
     - 48.6
     - 21.4
   * - copies' leaf buffers one threshold step slower
     - 315.8 / 297.4
     - 42.0
     - 16.1
   * - copies' leaf buffers all RVT
     - 315.8 / 297.4
     - 40.7
     - 15.4

A stronger memory clock buffer loads the buffer above it, so no swap brings
the tree under 300 ps, and the best costs 6.3 ps of the copies' margin.
Slower leaves on the copies (16 leaf buffers that clock only copies) bring
their lag under 40 at TT and FF (39.3 ps) for 6.1 and 3.7 ps of margin, but
not at SS (40.7 ps at best, for 11.2 ps), and the record's transfer
registers would still miss there. The partition's worst hold at FF stays
between 14.8 and 16.9 ps in every variant (15.2 ps as built).

The memories ``g_part[4]`` and ``[5]`` need 15.8 and 15.2 ps earlier clocks
and have 41.7 and 42.4 ps of setup into their data pins, more than
``g_part[0]`` and ``[1]``, which hold the worst half-cycle slack. A
targeted change, these two memory buffers fed from an earlier point of
the tree, might meet 300 ps for about 1 ps of margin, by extrapolation.
No variant was judged flat, where the same half-cycle class already misses
by 32.8 ps (run rc8), in shift, or against slew limits.

Run p02: the two latest memories tapped one buffer up
------------------------------------------------------

Run p02 built that change. The tree stage's hook (``flow/cts_after.tcl``)
took a list of memories, ``MACRO_CLOCK_EARLY``, in the partition's
settings, and hung each listed memory's clock buffer on the input of the
buffer above its usual tap; for ``g_part[4]`` and ``[5]`` that was the input
of ``clkbuf_4_1__f_cclk``. The partition was built from an empty folder at
eight threads on ``e36f06e`` with the change in a scratch clone, and timed
with the parasitics of a sign-off run of the parasitics check alone and the
project's clock check:

.. list-table::
   :header-rows: 1

   * - Partition clock check
     - rc8 (s14)
     - p02
   * - ``cclk`` tree at SS (300)
     - 315.8 ps at ``g_part[4]``
     - 317.4 ps at ``g_part[7]``
   * - memory / register arrivals at SS
     - 283.8 to 315.8 / 267.6 to 297.4 ps
     - 287.8 to 317.4 / 271.5 to 305.9 ps
   * - lag at SS / TT / FF (0 to 40)
     - 20.4 to 48.6 / 14.7 to 44.1 / 8.7 to 42.2
     - 12.6 to 45.0 / 5.0 to 41.2 / -2.3 to 39.3

The two memories came earlier, but the repair after the tree and the new
route moved the rest of the tree: another memory became the latest, the
registers moved up to 8.5 ps later, and the lag at FF fell below its window
at a new pair. The change was not taken and is not in the flow. To repeat
p02, add to ``flow/fcu_port/config.mk``::

    export MACRO_CLOCK_EARLY = u_pattern.g_part[4].u_ram.u_macro u_pattern.g_part[5].u_ram.u_macro

and to ``flow/cts_after.tcl``, after the memory buffer's ``source_net`` is
chosen::

    if {[info exists ::env(MACRO_CLOCK_EARLY)] && [string map {\\ {}} $macro_name] in $::env(MACRO_CLOCK_EARLY)} {
      set upper ""
      foreach iterm [$source_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set upper [$iterm getInst]
        }
      }
      set source_net [[$upper findITerm A] getNet]
    }

As with the top's trunks (run l01), a
change before routing moves the whole partition tree by more than the
margin it aims at, so the tree target would need a change after routing,
timed on the routed partition, as the top's ECO stage does.
