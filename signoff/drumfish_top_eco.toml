include = ["signoff/drumfish_top.limits.toml", "signoff/drumfish_top.common.toml", "signoff/drumfish_top.grade_8533.toml", "signoff/drumfish_top.bumps.toml"]
design = "build/eco/src/designs/drumfish_top.json"

# release 1.2: release 1.1's top layout, unchanged, with the partition of the ECO
[vars]
chan_views = "build/eco/chan/views"

# The top's own netlist and layout are release 1.1's files, so no frozen table compares them:
# the sign-off command takes no start that is the final layout itself. Its GDS is release
# 1.1's layout with the ECO partition's GDS merged in.
[files]
synth = "build/top/synth/synth.v"
def = "build/top/final/final.def"
gds = "build/eco/top/final.gds"

# the partition's ECO layout, views and sign-off run
[[macro]]
name = "drumfish_chan"
lef = "$chan_views/drumfish_chan.lef"
gds = "build/eco/chan/final/final.gds"
lib = { slow = "$chan_views/drumfish_chan_slow.lib", typical = "$chan_views/drumfish_chan_typical.lib", fast = "$chan_views/drumfish_chan_fast.lib" }
report = "build/signoff/drumfish_chan_eco/report.json"
