include = ["signoff/drumfish_chan.limits.toml", "signoff/drumfish_chan.common.toml", "signoff/drumfish_chan.grade_8533.toml"]
design = "designs/drumfish_chan.json"

[files]
synth = "build/chan/synth/synth.v"
def = "build/chan/final/final.def"
gds = "build/chan/final/final.gds"

# Survivors of the draw, each equivalent at the ports by a reading of the RTL, not by a proof:
# the sign-off command's equivalence proof of each does not finish in the time it gives it.
# 4    bit 1 of 'step <= 5'd20' inverted in the drift multiply. The multiply then also runs in
#      step 21, after move and limited have taken the product, and step 4 of the next
#      calculation clears what it changed.
# 14   '!mem_lane' stuck at 1 in err0_ce. A bus read of lane 1's error memory also reads
#      lane 0's, whose data nothing takes.
# 15   u_train.u_lane0.u_edge_gate.en stuck at 1. The edge registers are clocked outside the
#      scan as well, where the pipeline has drained in SCAN_FLUSH, pass_valid and run_valid
#      are 0, and the edge runs hold until the next SCAN_CLEAR clears them.
# 27   lost reset of the drift step count. A calculation that a reset cuts short runs on to
#      step 21, and the training FSM, reset with it, takes no result before it has started
#      a new calculation, which restarts the count.
# 94   (control draw) bit 0 of the post-time-out hold's reset value inverted. The hold then
#      counts one cycle down after reset, while dfi_phymstr_req is 1 anyway, because both
#      lanes are untrained until offset training has run.
# The SRAM's Liberty gives 3.0 mW a macro on the workload (2.998 mW in power/instances.tsv),
# which is the specification's assumption, so no macro power is added to it.
[power]
workload = "test=workload"
