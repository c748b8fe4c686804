{
  "top": "mistassini_dbf",
  "files": [
    "rtl/mdbf_sync2.sv",
    "rtl/mdbf_sync2_clear.sv",
    "rtl/mdbf_reset_sync.sv",
    "rtl/mdbf_memory_reset.sv",
    "rtl/mdbf_clock_gate.sv",
    "rtl/mdbf_table_ram.sv",
    "rtl/mdbf_slot_sequencer.sv",
    "rtl/mdbf_partition_config.sv",
    "rtl/mdbf_farrow_engine.sv",
    "rtl/mdbf_beam_combiner.sv",
    "rtl/mdbf_predistorter.sv",
    "rtl/element_partition.sv",
    "rtl/mdbf_front_end.sv",
    "rtl/mdbf_ring_node.sv",
    "rtl/mdbf_ring_bridge.sv",
    "rtl/mdbf_cfg_master.sv",
    "rtl/mdbf_control_regs.sv",
    "rtl/mdbf_capture_ram32.sv",
    "rtl/mdbf_capture_ram64.sv",
    "rtl/mdbf_capture.sv",
    "rtl/mdbf_update_engine.sv",
    "rtl/mistassini_dbf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mdbf_tb",
    "files": [
      "tb/mdbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=apply",
      "+test=extremes",
      "+test=steps",
      "+test=capture",
      "+test=gaps",
      "+test=ring",
      "+test=reset_ring",
      "+test=reset_main",
      "+test=tap",
      "+test=discard",
      "+test=clip"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mdbf_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "element_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mistassini_dbf.tcl",
    "sdc": [
      "constraints/mistassini_dbf.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/plan.rst",
      "doc/interface.rst"
    ]
  }
}
