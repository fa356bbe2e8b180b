{
  "top": "phlox_sed",
  "files": [
    "rtl/sed_clock_gate.sv",
    "rtl/sed_sram_256x128.sv",
    "rtl/sed_sram_256x64.sv",
    "rtl/sed_axis_in.sv",
    "rtl/sed_control.sv",
    "rtl/sed_config.sv",
    "rtl/sed_power_log.sv",
    "rtl/sed_averager.sv",
    "rtl/sed_mask_compare.sv",
    "rtl/sed_peak_detect.sv",
    "rtl/sed_sorter.sv",
    "rtl/sed_associate.sv",
    "rtl/sed_report.sv",
    "rtl/sed_axis_out.sv",
    "rtl/phlox_sed.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "phlox_sed_tb",
    "files": ["build/bench/tb/sed_model_pkg.sv", "build/bench/tb/phlox_sed_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=units", "+test=config", "+test=workload +seed=1", "+test=resets +seed=2",
                 "+test=errors", "+test=stalls +seed=3", "+test=dump", "+test=direct +seed=4",
                 "+test=latency", "+test=framing"]
  },
  "spec": "doc/specification.rst",
  "model": "build/bench/tb/sed_model_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/phlox_sed_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
