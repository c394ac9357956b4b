{
  "top": "quendar_spe",
  "files": [
    "rtl/spe_pkg.sv",
    "rtl/quendar_spe.sv",
    "rtl/spe_clock_gate.sv",
    "rtl/spe_decay.sv",
    "rtl/spe_lane.sv",
    "rtl/spe_load_port.sv",
    "rtl/spe_mbist.sv",
    "rtl/spe_mesh_link.sv",
    "rtl/spe_post_unit.sv",
    "rtl/spe_pre_unit.sv",
    "rtl/spe_reg_port.sv",
    "rtl/spe_regs.sv",
    "rtl/spe_reset_sync.sv",
    "rtl/spe_sram_256x128.sv",
    "rtl/spe_sram_256x32.sv",
    "rtl/spe_sram_256x64.sv",
    "rtl/spe_sram_64x256.sv",
    "rtl/spe_sweep_seq.sv",
    "rtl/spe_syn_array.sv",
    "rtl/spe_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "mesh_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "mesh_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "quendar_spe_tb",
    "files": [
      "tb/quendar_spe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=idle +then=partial",
      "+test=reset_core",
      "+test=reset_mesh +then=backlog",
      "+test=reset_reg +then=bist_start",
      "+test=bist +sram_stuck=g_bank[1].u_post_bank:200:0,u_row_table:37:1",
      "+test=bist_alias +sram_alias=u_pre_trace:5:read,g_bank[6].u_syn_bank:2:write",
      "+test=load +then=held_reads",
      "+test=hazards +then=sparse",
      "+test=queue +then=scrub_stream",
      "+test=epoch",
      "+test=rule"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/spe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/quendar_spe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}