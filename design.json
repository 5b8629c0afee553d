{
  "top": "oxbow_plb",
  "files": [
    "rtl/plb_pkg.sv",
    "rtl/oxbow_plb.sv",
    "rtl/plb_intake.sv",
    "rtl/plb_walker.sv",
    "rtl/plb_walk_cache.sv",
    "rtl/plb_leaf.sv",
    "rtl/plb_formatter.sv",
    "rtl/plb_list_mem.sv",
    "rtl/plb_scoreboard.sv",
    "rtl/plb_inbound.sv",
    "rtl/plb_regs.sv",
    "rtl/plb_ring_node.sv",
    "rtl/plb_sram_256x128.sv",
    "rtl/plb_sram_128x64.sv",
    "rtl/plb_clock_gate.sv",
    "rtl/plb_sync.sv",
    "rtl/plb_reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ring",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "oxbow_plb_tb",
    "files": [
      "tb/oxbow_plb_tb_pkg.sv",
      "tb/oxbow_plb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1 +ring_phase_ps=900 +ring_period_ps=8000 +period_ns=1.0",
      "+test=cases +seed=2 +ring_phase_ps=150 +ring_period_ps=8000 +period_ns=1.0",
      "+test=errors +seed=3 +ring_phase_ps=275 +ring_period_ps=8000 +period_ns=1.0",
      "+test=reuse +seed=4 +ring_phase_ps=525 +ring_period_ps=8000 +held_read_opens +period_ns=1.0",
      "+test=holds +seed=5 +ring_phase_ps=650 +ring_period_ps=8000 +period_ns=1.0",
      "+test=short_lists +seed=6 +ring_phase_ps=775 +ring_period_ps=8000 +period_ns=1.0",
      "+test=invalidate +seed=7 +ring_phase_ps=400 +ring_period_ps=8000 +period_ns=1.0",
      "+test=reset_core +seed=8 +ring_phase_ps=25 +ring_period_ps=8007 +phase_sweep +period_ns=1.0",
      "+test=reset_ring +seed=9 +ring_phase_ps=333 +ring_period_ps=8019 +phase_sweep +period_ns=1.0",
      "+test=reset_both +seed=10 +ring_phase_ps=466 +ring_period_ps=8011 +phase_sweep +period_ns=1.0",
      "+test=ring +seed=11 +ring_phase_ps=590 +ring_period_ps=9871 +phase_sweep +period_ns=1.0",
      "+test=backpressure +seed=12 +ring_phase_ps=710 +ring_period_ps=8000 +period_ns=1.0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/plb_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/oxbow_plb_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
