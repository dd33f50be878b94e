{
  "top": "tahoua_rpe",
  "files": [
    "rtl/rpe_pkg.sv",
    "rtl/rpe_sync.sv",
    "rtl/rpe_clock_gate.sv",
    "rtl/rpe_clock_mux.sv",
    "rtl/rpe_sram_256x64.sv",
    "rtl/rpe_clock_reset.sv",
    "rtl/rpe_scaler.sv",
    "rtl/rpe_calendar_intake.sv",
    "rtl/rpe_calendar_loop.sv",
    "rtl/rpe_calendar_bank.sv",
    "rtl/rpe_calendar_fetch.sv",
    "rtl/rpe_calendar.sv",
    "rtl/rpe_crc32_undo.sv",
    "rtl/rpe_rewriter_head.sv",
    "rtl/rpe_rewriter_parse.sv",
    "rtl/rpe_rewriter_edit.sv",
    "rtl/rpe_rewriter_checksum.sv",
    "rtl/rpe_rewriter_crc.sv",
    "rtl/rpe_rewriter_fcs.sv",
    "rtl/rpe_rewriter_output.sv",
    "rtl/rpe_rewriter.sv",
    "rtl/rpe_core_config.sv",
    "rtl/rpe_regs.sv",
    "rtl/tahoua_rpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tahoua_rpe_tb",
    "files": [
      "model/rpe_model_pkg.sv",
      "tb/tahoua_rpe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=loop",
      "+test=late",
      "+test=buffers",
      "+test=width",
      "+test=rewrite",
      "+test=frames",
      "+test=flowtable",
      "+test=resets",
      "+test=phase",
      "+test=regs",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rpe_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
