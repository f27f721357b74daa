# fcu_top scan inputs, from the functional clocks

# As in the partition: a scan input takes data only while scan_en is 1, when
# scanclk alone runs, so a path from a functional clock into a scan input or
# a lockup latch is never used. It is bounded like the static scan ports
# rather than cut, and loses its hold check. The scan flops get their SI pins
# after the floorplan, so at synthesis the list is empty and the exception is
# left out.
set scan_ends [get_pins -quiet -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SI"]
lappend scan_ends {*}[get_pins -quiet scan_lockup_*/D]
if {[llength $scan_ends] > 0} {
  set_max_delay 2000 -ignore_clock_latency -from [get_clocks {cclk hclk rxclk* rclk}] -to $scan_ends
  # No hold check from a functional clock into the chains
  set_false_path -hold -from [get_clocks {cclk hclk rxclk* rclk}] -to $scan_ends
}
