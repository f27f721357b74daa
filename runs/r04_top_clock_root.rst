Run r04: the top's clock root and the hclk lag at the partition pins
=====================================================================

Commits ``6f3111c`` and ``db83b26``, four threads, on the partition routed in
the same session and its views written from the routed database.

The top's hclk setup miss of c01 (-23.8 ps at ``u_hclk_reset.hclk_rst``) was
not a long path. The divider was clocked from a cclk leaf 388 ps down the
tree, so every hclk edge started a whole cclk insertion late. The launch from
the falling-edge ``hold`` register then met an hclk edge about 350 ps later
than the cclk edge beside it, hold repair padded the path with 20 buffers, and
setup lost what the buffers took::

  u_hclk_reset.hold$_DFF_N_/CLK  1471.2   (cclk fall, 471 ps of tree)
  hold7387 ... hold14446          21 buffers, 603 ps
  u_hclk_reset.hclk_rst$_DFF_P_/D 2154.0
  hclk capture clock               2157.0   (cclk leaf 1721.7, divider, mux, 282 ps of tree)
  slack                            -23.7

We now take the top's own cclk registers (the reset synchronizer, the divider
and the hclk reset stretch) off the tree and hang them on the cclk test mux
output behind one buffer, and move the cclk test mux next to the divider,
where the placer keeps the hclk logic. The cclk tree then carries only the
four partition pins. A first attempt that moved the root cluster east to the
cclk pin failed at the tree stage (-864 ps into the divider) because the
combinational cells between the moved registers stayed in the west. The
forwarded ``seq_hclk`` got a driver of its own, which took its pin load off
the hclk test mux, and the clock nets were moved to M6 and M7.

After the tree each partition's pin pair is trimmed: the earlier pin gets
buffers ahead of its driver until hclk lags cclk by 150 ps at SS, 10 ps under
the lag that the partition's constraints assume.

.. list-table::
   :header-rows: 1

   * - Top, SS, flow's own figures
     - c01
     - r04
   * - hclk setup / hold, routed
     - -23.8 / +1.2
     - +68.2 / +55.9
   * - cclk setup / hold, routed
     - +99.1 / +38.1
     - +108.5 / +53.7
   * - cclk tree to the partition pins (tree stage)
     - not measured
     - 573.5 ps from the cclk pin, skew 0.1 ps
   * - hclk lag at the partition pins (tree stage, SS)
     - about 700 ps (flat estimate, r02)
     - 141 to 150 ps, with 6 trim buffers
   * - cells after routing
     - 20,597
     - 19,119
   * - router DRC
     - 0
     - 0

The routed figures of c01 and earlier came from reports in which the timer
saw no wires. ``extract_parasitics`` alone does not reach timing here, so the
stage reports and the partition views now write the extraction as SPEF and
read it back. With wires, the routed partition read cclk -6.4 ps on six
endpoints, hclk +22.4 and rxclk +62.4 ps at SS in the flow's report, where the
report without wires had read +43.8, +36.7 and +167.9.

Not done here: the cclk insertion from the pin to the partition pins is
574 ps, of which the 440 um run from the pin to the root takes about 300, so
the 650 ps budget from pin to sink cannot hold once the partition's tree is
added. The lag was trimmed at SS only; the FF lag and the hierarchy's skew
come from the project's flat checks on the sign-off parasitics.
