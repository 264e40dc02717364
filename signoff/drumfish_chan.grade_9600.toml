# the LPDDR5X-9600 grade: its constraints and the partition's functional port budgets, each the
# grade's top budget plus the top's measured wire and buffers to the partition pin, as in its SDC

[[mode]]
name = "func"
sdc = ["constraints/chan_func_9600.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chan_shift.sdc"]

# functional budgets: the top's budget plus its wire and buffer to the partition pin, and for
# dfi inputs the top's hold delay as well
[[timing.port]]
name = "dfi_*"
modes = ["func"]
input_ns = [0.0, 0.484]
output_ns = [0.0, 0.379]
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

# bus budgets come from the farthest partition, with the top's arrivals measured on the
# grade's trial route
[[timing.port]]
name = "bc_*"
modes = ["func"]
input_ns = [0.0, 0.580]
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
input_ns = [0.0, 0.379]
output_ns = [0.0, 0.379]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
