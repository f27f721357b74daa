# fcu_port pattern load: the falling-edge write data copies
#
# part_data is launched at an hclk edge, which is a cclk rising edge, and the
# write data copies take it at the cclk falling edge one and a half cclk
# cycles later: their clock gate opens with load_data, which the falling
# edge takes half a cycle after the capture, so it is shut at the falling
# edge half a cycle after the launch. The pattern writer's assertion
# data_copy_multicycle holds this in every bench run. The setup check
# therefore moves from the first falling edge to the second, and the hold
# check stays at the falling edge before the launch, where it is without the
# exception.
#
# pattern_writer_scopes names the partitions' instance paths when the flat
# design is timed; alone the partition is its own scope.
if {![info exists pattern_writer_scopes]} {
  set pattern_writer_scopes [list ""]
}
foreach scope $pattern_writer_scopes {
  set part_data [get_cells ${scope}u_pattern.u_writer.part_data*]
  set data_copies [get_pins -of_objects [get_cells ${scope}u_pattern.u_writer.g_row*.data_copy*] -filter "lib_pin_name == D"]
  # Setup at the second cclk falling edge after the hclk edge
  set_multicycle_path -setup 2 -end -from $part_data -to $data_copies
  # Hold at the falling edge before the launch, as without the exception
  set_multicycle_path -hold 1 -end -from $part_data -to $data_copies
}
