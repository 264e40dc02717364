# the LPDDR5X-8533 grade of releases 1.1 and 1.2: its constraints and the partition's functional
# port budgets

[[mode]]
name = "func"
sdc = ["constraints/chan_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chan_shift.sdc"]

# functional budgets: the top's budget plus its wire and buffer to the partition pin, and for
# dfi inputs the top's hold delay as well
[[timing.port]]
name = "dfi_*"
modes = ["func"]
input_ns = [0.0, 0.525]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.0, 0.515]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["tx*", "ca_*", "dly_*"]
modes = ["func"]
output_ns = [0.0, 0.465]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# bus budgets come from the farthest partition, about 714 um from the hub, with the wire
# delay measured on the top's first routed run
[[timing.port]]
name = "bc_*"
modes = ["func"]
input_ns = [0.0, 0.620]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "cl_*"
modes = ["func"]
output_ns = [0.0, 0.630]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# scan ports stand on the north edge with the dfi
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
