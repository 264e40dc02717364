include = ["signoff/drumfish_top.limits.toml", "signoff/drumfish_top.common.toml", "signoff/drumfish_top.grade_8533.toml", "signoff/drumfish_top.bumps.toml"]
design = "designs/drumfish_top.json"

# The partition's views come from its routed database. An early run before they exist
# passes -D chan_views= so that the block stands with its RTL ports and no arcs.
[vars]
chan_views = "build/chan/views"

[files]
synth = "build/top/synth/synth.v"
def = "build/top/final/final.def"
gds = "build/top/final/final.gds"

# the partition, hardened once and placed eight times
[[macro]]
name = "drumfish_chan"
lef = "$chan_views/drumfish_chan.lef"
gds = "build/chan/final/final.gds"
lib = { slow = "$chan_views/drumfish_chan_slow.lib", typical = "$chan_views/drumfish_chan_typical.lib", fast = "$chan_views/drumfish_chan_fast.lib" }
