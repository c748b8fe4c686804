# ----------------------------------------------------------------------------
# mistassini_dbf_eco.filled.toml : the top's hand-off GDS with fill
# ----------------------------------------------------------------------------

name = "mistassini_dbf_eco-filled"

[files]
gds = "build/eco/build/mistassini_dbf/8_filled.gds"

# The kit's density rules on, and its extra rules too, among them the
# filler width and spacing rules that flow/fill.py keeps by construction
# (boxes of 2 um and more, 0.6 um apart). A release run of a block over
# 10,000 cells leaves the extra rules out, so this variant is judged on its
# own with --only drc (about 18 minutes with -j 4).
[decks]
extra_rules = true
density     = true
