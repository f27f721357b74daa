include = "signoff/fcu_port.limits.toml"
design = "designs/fcu_port.json"

# hclk comes from the divider at the top and is declared here with a fixed
# phase to cclk
related_clocks = [["cclk", "hclk"]]

[files]
synth = "build/fcu_port/synth.v"
def = "build/fcu_port/final.def"
gds = "build/fcu_port/final.gds"

# Power and IR drop are signed off at line rate, over the window that the
# workload run prints, and not over its whole run, which is mostly the
# pattern load through the register port
[power]
from_ns = "line_rate_from_ns"
to_ns = "line_rate_to_ns"

[[mode]]
name = "func"
sdc = ["constraints/fcu_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcu_port_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# Drivers and loads at the partition pins, then its port budgets, which the
# constraints document derives
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["rx_valid", "rx_start", "rx_fec*", "rx_data*", "ack_ready"]
modes = ["func"]
input_ns = [0.45, 0.45]
against = "pin"

[[timing.port]]
name = ["ack_valid", "ack_req*"]
modes = ["func"]
output_ns = [0.0, 0.4]
against = "pin"

[[timing.port]]
name = ["pat_*", "rec_ready", "ctl_*"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["rec_valid", "rec_data*", "evt_*"]
modes = ["func"]
output_ns = [0.0, 0.6]

# In shift every pin counts from the mean scanclk arrival, as the tester
# drives and strobes it
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[crossing]]
scheme = "synchroniser"
from = ["u_queue.write_gray", "u_queue.drain_gray"]
reason = "Gray write pointer of the notice queue to cclk, and Gray drain count back to rxclk"

[[crossing]]
scheme = "qualified"
from = ["u_queue.entries*"]
reason = "notice queue entries, read on cclk only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_reset.released", "u_cc_reset.released"]
reason = "release flags of the link reset bridge pair between rxclk and cclk"

[[crossing]]
scheme = "reset"
from = ["cclk_rst_n", "rx_rst_n"]
reason = "raw resets from outside pins, into the reset synchronizers"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock tree or edge"

[[allow]]
what = "unread_input"
names = ["rx_fec[0]"]
reason = "FEC status bit 0 only tells a clean beat from a corrected one, and both are good flits"
