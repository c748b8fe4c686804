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

# The kit's rules hold the nominal process only. Sign-off takes their
# capacitance times 1.12 at the slow corner and 0.88 at the fast one, and
# so does the flow (run 14: five SRAM read-data loads and two port paths
# missed at sign-off that the nominal extraction had passed).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
# adjust_rc scales the extraction as made, not the last adjustment.
foreach corner $corners {
  set factor [expr {$corner eq $slow_corner ? 1.12 : ($corner eq $fast_corner ? 0.88 : 1.0)}]
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $spef_dir/$corner.spef
}
