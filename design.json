{
  "top": "txdfe",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/dsp_reset.sv",
    "rtl/apb_reset.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/apb_bridge.sv",
    "rtl/metal_revision.sv",
    "rtl/regs.sv",
    "rtl/sched_hop.sv",
    "rtl/sched.sv",
    "rtl/encoder.sv",
    "rtl/mask_fir.sv",
    "rtl/halfband.sv",
    "rtl/cic.sv",
    "rtl/cordic_step.sv",
    "rtl/nco.sv",
    "rtl/mixer.sv",
    "rtl/cmul.sv",
    "rtl/predist_fold.sv",
    "rtl/predist.sv",
    "rtl/adc_port.sv",
    "rtl/capture.sv",
    "rtl/energy_mult.sv",
    "rtl/energy_decim4.sv",
    "rtl/energy_cic.sv",
    "rtl/energy_chfir.sv",
    "rtl/energy_phasor.sv",
    "rtl/energy.sv",
    "rtl/txdfe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "dsp_clk", "period_ns": 7.518, "target_ns": 7.518},
    {"port": "apb_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "dsp_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "txdfe_tb",
    "files": ["tb/txdfe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=dsb25", "+test=cw", "+test=hop", "+test=protocol", "+test=lbt", "+test=listen", "+test=tables", "+test=resets", "+test=lbt_last", "+test=rules"]
  },
  "spec": "doc/spec.rst",
  "model": "model/txdfe.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_dac_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
