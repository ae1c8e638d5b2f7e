{
  "top": "dap_projector",
  "files": ["build/e12/rtl/dap_pkg.sv", "build/e12/rtl/reset_sync.sv", "build/e12/rtl/clock_gate.sv", "build/e12/rtl/sram_512x64.sv", "build/e12/rtl/sram_512x32.sv",
            "build/e12/rtl/link_rx.sv", "build/e12/rtl/event_merge.sv", "build/e12/rtl/calib.sv", "build/e12/rtl/matrix_fetch.sv", "build/e12/rtl/image_ctrl.sv",
            "build/e12/rtl/image_lane.sv", "build/e12/rtl/drain_stream.sv", "build/e12/rtl/axil_slave.sv", "build/e12/rtl/ctrl_regs.sv", "build/e12/rtl/dap_projector.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.692, "target_ns": 7.692},
    {"port": "clk_bus", "period_ns": 15.384, "target_ns": 15.384}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_bus_n", "active": "low", "sync": false}],
  "bench": {"top": "dap_projector_tb", "files": ["model/projector_model.sv", "tb/dap_projector_tb.sv"], "inc": ["tb"], "data": [],
            "seconds": 10, "timescale": "1ns/1ps",
            "plusargs": ["+test=workload", "+test=drops", "+test=tables", "+test=position", "+test=scans", "+test=burst",
                         "+test=reset_core,reset_bus", "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
                         "+test=random +seed=1", "+test=random +seed=2", "+test=reset_access",
                         "+test=drain_in_flight,flush_meets_jump,full_load,position_dither,update_in_jump"]},
  "spec": "doc/interface.rst",
  "model": "model/projector_model.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_event", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
