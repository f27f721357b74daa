Probe rx01: the flow's extraction against sign-off's
=====================================================

Run sv01 found that the flow's extraction carried about 5.6% more wire
capacitance than sign-off's on the partition, and run l01 found the top's
clock trunks up to 17.5 ps faster with it. The ECO stage, the flow's timing
reports and the partition views all timed with that extraction, so their
figures and sign-off's could not agree.

We compared both on rc10's final layouts, net by net at SS. The layout tool's
own ``extract_parasitics`` is its own engine, not OpenRCX, and no option
moves it onto sign-off's figures: the database or the DEF, the platform's
``setRC.tcl``, sign-off's cut resistances, ``-coupling_threshold``,
``-max_res``, ``-exact`` and its engine versions all read 128.9 to 129.5 pF
on the partition. Two options come closer in total but stay wrong net by
net (``-cc_model 1`` reads +0.47% in total, with nets from 0.95 to 1.34 of
sign-off's value). The engine grounds more and couples less (69.7 pF to
ground against 43.8, 59.9 pF coupled against 78.8): small nets read about
19% high and the long M6 trunks at the top up to 14% low.

OpenROAD's extraction of the DEF, with the kit's rules and cut resistances,
gives sign-off's SPEF byte for byte apart from its header. ``flow/parasitics.tcl``
now does that for the flow's timing reports, the partition views and the ECO
stage (commit ``0a28d85``).

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Sign-off
     - Layout tool's extraction
     - ``flow/parasitics.tcl``
   * - partition, total capacitance of 46,702 nets
     - 122.585 pF
     - 129.520 pF (+5.66%)
     - 122.585 pF
   * - partition, ``clknet_2_0__f_hclk``
     - 14.97 fF
     - 15.94 fF (+6.5%)
     - 14.97 fF
   * - partition, cclk latency min / max
     - 238.01 / 314.37 ps
     - 240.96 / 314.32 ps
     - 238.01 / 314.37 ps
   * - top, total capacitance of the nets in both files
     - 123.387 pF
     - 135.851 pF (+10.1%)
     - 123.387 pF
   * - top, the 16 ``cclk`` trunk nets
     - 189.63 fF
     - 184.43 fF (-2.7%)
     - 189.63 fF
   * - top, arrival at the trunk loads
     -
     - up to 12.7 ps early
     - equal on all 32 trunk nets

ASAP7's rules hold one model, so every corner gets the same SPEF, in
sign-off as here. TT arrivals and shift mode were not compared. The
extraction takes about 22 s at either level.
