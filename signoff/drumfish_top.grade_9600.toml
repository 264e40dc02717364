# the LPDDR5X-9600 grade: its constraints and the scan ports' functional
# budgets; the other functional budgets stand in the limits

[[mode]]
name = "func"
sdc = ["constraints/top_func_9600.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top_shift.sdc"]

# scan ports stand on the north edge with the dfi
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.334]
output_ns = [0.0, 0.334]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# the workload run of the grade's bench
[power]
workload = "test=workload,seed=1,period_ns=0.8333"
