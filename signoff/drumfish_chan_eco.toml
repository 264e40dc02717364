include = ["signoff/drumfish_chan.limits.toml", "signoff/drumfish_chan.common.toml", "signoff/drumfish_chan_eco.frozen.toml"]
design = "build/eco/src/designs/drumfish_chan.json"

# release 1.2: release 1.1's routed partition with the ECO of the programmable training
# command words, whose patched sources make writes to build/eco/src
[files]
synth = "build/eco/chan/synth/synth.v"
def = "build/eco/chan/final/final.def"
gds = "build/eco/chan/final/final.gds"

# the ECO's own targets, on the figures against release 1.1: the plan's 1,400 cells with room
# for the repair's, no cell of release 1.1 moved, since the ECO locks them, and the new and
# rewired nets with their neighbours
[[goal]]
figure = "cells_added"
max = 2000

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4000


# The ECO's mutants are drawn in the modules that it changes: the register file, the training
# command generator, the training block and partition that carry the new words, and the gated
# register that holds them. The other modules are release 1.1's, whose configuration draws and
# catches their mutants.
[[mutants.keep]]
module = "clock_gate"
reason = "unchanged by the ECO; release 1.1's configuration draws its mutants"

[[mutants.keep]]
module = "reset_sync"
reason = "unchanged by the ECO; release 1.1's configuration draws its mutants"

[[mutants.keep]]
module = "sram_256x64"
reason = "unchanged by the ECO; release 1.1's configuration draws its mutants"

[[mutants.keep]]
module = "chan_ca_path"
reason = "unchanged by the ECO; release 1.1's configuration draws its mutants"

[[mutants.keep]]
module = "chan_dfi_ctrl"
reason = "unchanged by the ECO; release 1.1's configuration draws its mutants"

[[mutants.keep]]
module = "chan_dly_regs"
reason = "unchanged by the ECO; release 1.1's configuration draws its mutants"

[[mutants.keep]]
module = "chan_gated_data"
reason = "unchanged by the ECO; release 1.1's configuration draws its mutants"

[[mutants.keep]]
module = "chan_rd_fifo"
reason = "unchanged by the ECO; release 1.1's configuration draws its mutants"

[[mutants.keep]]
module = "chan_rd_path"
reason = "unchanged by the ECO; release 1.1's configuration draws its mutants"

[[mutants.keep]]
module = "chan_wr_path"
reason = "unchanged by the ECO; release 1.1's configuration draws its mutants"


[[mutants.keep]]
module = "chan_train_fsm"
reason = "unchanged by the ECO; release 1.1's configuration draws its mutants"

[[mutants.keep]]
module = "chan_train_lane"
reason = "unchanged by the ECO; release 1.1's configuration draws its mutants"

[[mutants.keep]]
module = "chan_train_update"
reason = "unchanged by the ECO; release 1.1's configuration draws its mutants"

[power]
workload = "test=workload"
