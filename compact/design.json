{
  "top": "phlox_sed",
  "files": [
    "build/eco/src/rtl/sed_clock_gate.sv",
    "build/eco/src/rtl/sed_sram_256x128.sv",
    "build/eco/src/rtl/sed_sram_256x64.sv",
    "build/eco/src/rtl/sed_axis_in.sv",
    "build/eco/src/rtl/sed_control.sv",
    "build/eco/src/rtl/sed_config.sv",
    "build/eco/src/rtl/sed_power_log.sv",
    "build/eco/src/rtl/sed_averager.sv",
    "build/eco/src/rtl/sed_mask_compare.sv",
    "build/eco/src/rtl/sed_peak_detect.sv",
    "build/eco/src/rtl/sed_sorter.sv",
    "build/eco/src/rtl/sed_associate.sv",
    "build/eco/src/rtl/sed_report.sv",
    "build/eco/src/rtl/sed_axis_out.sv",
    "build/eco/src/rtl/phlox_sed.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "phlox_sed_tb",
    "files": [
      "build/eco/src/tb/sed_model_pkg.sv",
      "build/eco/src/tb/phlox_sed_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=units",
      "+test=config",
      "+test=workload +seed=1",
      "+test=resets +seed=2",
      "+test=errors",
      "+test=stalls +seed=3",
      "+test=dump",
      "+test=direct +seed=4",
      "+test=latency",
      "+test=dropped",
      "+test=dropped_reset",
      "+test=framing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/sed_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_compact.mk",
    "sdc": [
      "flow/constraints/phlox_sed_func.sdc"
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
