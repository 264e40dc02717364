include = ["signoff/drumfish_top_9600.limits.toml", "signoff/drumfish_top.common.toml", "signoff/drumfish_top.grade_9600.toml", "signoff/drumfish_top.bumps.toml"]
design = "build/9600/src/designs/drumfish_top.json"

# the LPDDR5X-9600 grade: the top laid out at 1200 MHz around eight partitions of the grade.
# An early run before their views exist passes -D chan_views= so that the block stands with
# its RTL ports and no arcs.
[vars]
chan_views = "build/9600/chan/views"

[files]
synth = "build/9600/top/synth/synth.v"
def = "build/9600/top/final/final.def"
gds = "build/9600/top/final/final.gds"

# the grade's partition, its layout, views and sign-off run
[[macro]]
name = "drumfish_chan"
lef = "$chan_views/drumfish_chan.lef"
gds = "build/9600/chan/final/final.gds"
lib = { slow = "$chan_views/drumfish_chan_slow.lib", typical = "$chan_views/drumfish_chan_typical.lib", fast = "$chan_views/drumfish_chan_fast.lib" }
report = "build/signoff/drumfish_chan_9600/report.json"
