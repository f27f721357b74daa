Run s03: the top's first whole sign-off run, stopped before its end
====================================================================

Commit ``db83b26`` (r04's layout), in a clean worktree, ``signoff run
signoff/fcu_top.toml -j 4 --record``, with run s02 of the partition beside
it. The run was stopped after 48 minutes, with DRC, gate-level simulation
and mutants still to come, because its layout had been replaced by then.
What it had judged:

::

  FAIL  structure    2 latches not listed under [[allow]]: scan_lockup_0_0, scan_lockup_1_1
                     2 unread inputs not listed: reg_addr[0], reg_addr[1]
  FAIL  parasitics   4176 of 24706 loaded nets have no or partial parasitics: ack0_ready, ...
  FAIL  electrical   slew/func/SS 24 pins over; worst u_port1/scan_out[2] 0.3792 ns (at most 0.32)
                     port_buffers: 4193 ports meet logic with no buffer or pad between
  OPEN  slack        output_setup/func/SS -0.4623 ns, u_port3/scan_out[1] to scan_out[27]
                     min_period/func/SS -0.014304 ns, u_port0/cclk; 4 of 4 endpoints
                     hold/shift/FF -0.39531 ns, scan_lockup_0_0/Q to u_log.buffer_entry[1475]$_DFF_P_/SI;
                     3354 of 7764 endpoints miss
  FAIL  ir           drop/VDD 4.6544 % (at most 1.5), 32.6 mV at u_port1 (331.02, 91.077)
  PASS  lock, size, placement, design, crossings, corners, grid, rtl, lvs, power, bench, macros, equiv
  PASS  coverage     (100% of lines and branches; only the pending row failed)

What followed, each in the commit named:

- ``52dee18``: the lockup latches and the two ignored register address bits
  are listed under ``[[allow]]`` with their reasons.
- ``41a2763``: 3,202 of the shift hold misses were the partitions' PHY bus
  and ack ready pins, which feed only D pins inside and are now functional
  endpoints in shift. The rest were scan steps into the hclk tree, which the
  flow had never timed in shift, since the hclk declared on the hclk test mux
  output stops scanclk there. The flow constraints add a combinational copy
  of scanclk on that pin after the tree (a first try without
  ``-combinational`` timed the late edge through the divider and took 12,700
  hold buffers), and the hclk mux's test input now shares the cclk mux's, so
  both pass scanclk at one time.
- ``022efc5``: the partitions' chain ends get a driver at the pin and strong
  repeaters every 120 um to the west edge, and the log memory clock pins get
  their own buffers.

The 4,176 nets without parasitics and the 4,193 ports without a buffer are
the same nets: top pins that lie on partition pins by abutment, as the
partitions abut their PHYs, with no wire between them. LVS passed on them.
``scripts/abutted_ports.py`` shows each as one top pin on one partition pin
with overlapping shapes.

The IR figure comes from one node per partition: the voltage file holds a
single entry for each, on M1 at the partition's centre, at 0.6674 V for the
three inner ones. The partition's own run reads 1.05% over its own grid.
How the check loads a hardened block was not looked into further.
