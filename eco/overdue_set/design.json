{
  "top": "rouen_che",
  "files": [
    "build/eco/overdue_set/src/rtl/che_sync.sv",
    "build/eco/overdue_set/src/rtl/che_reset_sync.sv",
    "build/eco/overdue_set/src/rtl/che_clock_gate.sv",
    "build/eco/overdue_set/src/rtl/che_sram_512x64.sv",
    "build/eco/overdue_set/src/rtl/che_sram_512x32.sv",
    "build/eco/overdue_set/src/rtl/che_mbist_collar.sv",
    "build/eco/overdue_set/src/rtl/che_cmac.sv",
    "build/eco/overdue_set/src/rtl/che_lane.sv",
    "build/eco/overdue_set/src/rtl/che_rotator.sv",
    "build/eco/overdue_set/src/rtl/che_capture.sv",
    "build/eco/overdue_set/src/rtl/che_sample_mem.sv",
    "build/eco/overdue_set/src/rtl/che_correlator.sv",
    "build/eco/overdue_set/src/rtl/che_tracker.sv",
    "build/eco/overdue_set/src/rtl/che_matrix.sv",
    "build/eco/overdue_set/src/rtl/che_jd_port.sv",
    "build/eco/overdue_set/src/rtl/che_regs.sv",
    "build/eco/overdue_set/src/rtl/che_reg_cdc.sv",
    "build/eco/overdue_set/src/rtl/che_sequencer.sv",
    "build/eco/overdue_set/src/rtl/che_mbist.sv",
    "build/eco/overdue_set/src/rtl/che_metal_tie.sv",
    "build/eco/overdue_set/src/rtl/che_revision.sv",
    "build/eco/overdue_set/src/rtl/rouen_che.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "clk_reg",
      "period_ns": 38.4615,
      "target_ns": 38.4615
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rouen_che_tb",
    "files": [
      "build/eco/overdue_set/src/tb/che_tb_pkg.sv",
      "build/eco/overdue_set/src/tb/che_port_monitor.sv",
      "build/eco/overdue_set/src/tb/rouen_che_tb.sv"
    ],
    "inc": [
      "build/eco/overdue_set/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +review=DR-5",
      "+test=stalls +review=DR-9,DR-11",
      "+test=drx,arith +review=DR-1,DR-4",
      "+test=revision,regs,reset_cut,tc_new +review=SP-5,DR-2,TN-1,TN-3 +revision_metal=0",
      "+test=resets +review=DR-2",
      "+test=resets +review=DR-2 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=jd,scan_mode +review=DR-3,DR-8,DR-10",
      "+test=backlog,peak_wrap,overdue_sets +review=DR-3,DR-10",
      "+test=mbist",
      "+test=mbist_faults,mbist_resets",
      "+test=mbist_rules,mbist_warm",
      "+test=gating_back_to_back,gating_last_read +review=MG-1,MG-2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/che_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mbist_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}
