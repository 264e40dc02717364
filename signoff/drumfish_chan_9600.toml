include = ["signoff/drumfish_chan_9600.limits.toml", "signoff/drumfish_chan.common.toml", "signoff/drumfish_chan.grade_9600.toml"]
design = "build/9600/src/designs/drumfish_chan.json"

# the LPDDR5X-9600 grade: release 1.2's function, synthesized and laid out in full at 1200 MHz
# from the patched sources that make writes to build/9600/src
[files]
synth = "build/9600/chan/synth/synth.v"
def = "build/9600/chan/final/final.def"
gds = "build/9600/chan/final/final.gds"

# Survivors of the draw are release 1.1's four (4, 14, 15 and 27) and its control survivor
# 94, in the same RTL, each equivalent at the ports by the reading that release 1.1's
# configuration gives.

# the SRAMs draw their Liberty's power at the grade's clock, with nothing added
[power]
workload = "test=workload,period_ns=0.8333"
