# ----------------------------------------------------------------------------
# mistassini_dbf.filled.toml : the top's hand-off GDS with fill
# ----------------------------------------------------------------------------

name = "mistassini_dbf-filled"

[files]
gds = "build/mistassini_dbf/8_filled.gds"

# The kit's density rules on. The extra rules stay out as in the unfilled
# variant; among them are the filler width and spacing rules, which
# flow/fill.py keeps by construction (boxes of 2 um and more, 0.6 um apart)
# but which no run here judges.
[decks]
extra_rules = false
density     = true
