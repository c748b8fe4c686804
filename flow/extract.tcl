# ----------------------------------------------------------------------------
# extract.tcl : OpenRCX parasitics of a routed database
# ----------------------------------------------------------------------------

source build/tech/platform.tcl
source flow/common.tcl

set level $::env(LEVEL)
set build $::env(BUILD)
source flow/$level.tcl

# Extraction rewrites the wires and drops the router's patches, so it runs
# in a session of its own that writes nothing but the SPEF.
load_stage $::env(ODB)
set spef_dir $::env(SPEF_DIR)
file mkdir $spef_dir

# The kit's rules hold one process corner, so every corner gets the same
# extracted network; the corners differ by their Liberty.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
foreach corner $corners {
  write_spef $spef_dir/$corner.spef
}
