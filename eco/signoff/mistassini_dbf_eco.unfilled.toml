# ----------------------------------------------------------------------------
# mistassini_dbf_eco.unfilled.toml : the top's routed GDS without fill
# ----------------------------------------------------------------------------

[files]
gds = "build/eco/build/mistassini_dbf/8_final.gds"

# The kit's extra rules are left out as at a release of a block over 10,000
# cells. With them, the top's DRC of run 11 had not ended after an hour.
[decks]
extra_rules = false
