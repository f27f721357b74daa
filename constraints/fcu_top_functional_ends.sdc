# Functional endpoints at the top: those of the cells, the partition pins that
# take pattern loads and control from top logic, and the partition pins of
# the PHY bus and the link layer's ready, which feed only the capture and ack
# registers' D pins inside
source [file join [file dirname [info script]] fcu_functional_ends.sdc]
set partitions [get_cells -hierarchical -filter "ref_name == fcu_port"]
lappend functional_ends {*}[get_pins -of_objects $partitions -filter "name =~ pat_* || name =~ ctl_* || name == rec_ready"]
lappend functional_ends {*}[get_pins -of_objects $partitions -filter "name == rx_valid || name == rx_start || name =~ rx_fec* || name =~ rx_data* || name == ack_ready"]
