{
  "top": "rouen_che",
  "files": [
    "rtl/che_sync.sv",
    "rtl/che_reset_sync.sv",
    "rtl/che_clock_gate.sv",
    "rtl/che_sram_512x64.sv",
    "rtl/che_sram_512x32.sv",
    "rtl/che_cmac.sv",
    "rtl/che_lane.sv",
    "rtl/che_rotator.sv",
    "rtl/che_capture.sv",
    "rtl/che_sample_mem.sv",
    "rtl/che_correlator.sv",
    "rtl/che_tracker.sv",
    "rtl/che_matrix.sv",
    "rtl/che_jd_port.sv",
    "rtl/che_regs.sv",
    "rtl/che_reg_cdc.sv",
    "rtl/che_sequencer.sv",
    "rtl/rouen_che.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.138, "target_ns": 8.138},
    {"port": "clk_reg", "period_ns": 38.4615, "target_ns": 38.4615}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rouen_che_tb",
    "files": ["tb/che_tb_pkg.sv", "tb/che_port_monitor.sv", "tb/rouen_che_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +review=DR-5",
      "+test=stalls +review=DR-9,DR-11",
      "+test=drx +review=DR-1",
      "+test=reset_cut +review=DR-2",
      "+test=resets +review=DR-2",
      "+test=resets +review=DR-2 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=jd +review=DR-3,DR-8,DR-10",
      "+test=regs",
      "+test=arith +review=DR-4",
      "+test=backlog +review=DR-3",
      "+test=peak_wrap",
      "+test=scan_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/che_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_warmup_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["doc/specification.rst", "doc/interface.rst"]}
}
