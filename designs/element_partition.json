{
  "top": "element_partition",
  "files": [
    "rtl/mdbf_reset_sync.sv",
    "rtl/mdbf_clock_gate.sv",
    "rtl/mdbf_table_ram.sv",
    "rtl/mdbf_slot_sequencer.sv",
    "rtl/mdbf_partition_config.sv",
    "rtl/mdbf_farrow_engine.sv",
    "rtl/mdbf_beam_combiner.sv",
    "rtl/mdbf_predistorter.sv",
    "rtl/element_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.407, "target_ns": 7.407}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": null,
  "spec": "doc/plan.rst",
  "model": "model/mdbf_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/element_partition.tcl", "sdc": ["constraints/element_partition.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": ["doc/plan.rst", "doc/interface.rst"]}
}
