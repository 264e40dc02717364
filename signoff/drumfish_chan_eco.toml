include = ["signoff/drumfish_chan.limits.toml", "signoff/drumfish_chan.common.toml", "signoff/drumfish_chan.grade_8533.toml", "signoff/drumfish_chan_eco.frozen.toml"]
design = "build/eco/src/designs/drumfish_chan.json"

# release 1.2: release 1.1's routed partition with the ECO of the programmable training
# command words, whose patched sources make writes to build/eco/src
[files]
synth = "build/eco/chan/synth/synth.v"
def = "build/eco/chan/final/final.def"
gds = "build/eco/chan/final/final.gds"

# the ECO's own targets, on the figures against release 1.1: the plan's 1,400 cells with room
# for the repair's, no cell of release 1.1 moved, since the ECO locks them, and the new and
# rewired nets with their neighbours; on release 1.5's partition the new flops' clock buffers
# stand at the centre of their flops, and the hold repair then adds about 100 cells more
[[goal]]
figure = "cells_added"
max = 2100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4200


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

# Survivors of the ECO's draw, each without an effect at the ports that the specification
# defines, by a reading of the RTL:
# 4    '!mem_lane' stuck at 1 in u_train.err0_ce (release 1.1's survivor 14). A bus read of
#      lane 1's error memory also reads lane 0's at the same address, which has no side effect
#      and whose data nothing takes.
# 6    'req_wdata[2:0] != 3'd0' stuck at 1 in u_regs.train_start. The training FSM starts a
#      step in its idle state only for codes 1 to 6, so a TRAIN_CMD write of code 0 still
#      starts nothing (the bench's idle step codes check passes on it).
# 23   scan_en stuck at 0 at the test enable of command word 0's clock gate. It shows only in
#      scan shift, where scan_en is 1, and the bench runs the functional mode; the scan shift
#      check of the layout shifts these flops.
# 29   rst_n stuck at 1 in the reset of u_train.u_cmd.wr_valid alone. wr_count still resets,
#      so wr_valid can be 1 only in the first reset cycle, where it steers the write path's
#      data register, whose valid bits reset in the same cycles, so no tx pin shows it.

[power]
workload = "test=workload"
