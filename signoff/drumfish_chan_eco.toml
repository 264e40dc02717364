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

[power]
workload = "test=workload"
