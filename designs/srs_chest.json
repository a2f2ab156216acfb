{
  "top": "srs_chest",
  "files": [
    "rtl/lib/clock_gate.v",
    "rtl/lib/reset_sync.v",
    "rtl/lib/sram_256x128.v",
    "rtl/lib/sram_256x256.v",
    "rtl/lib/sram_256x64.v",
    "rtl/lib/sync_2ff.v",
    "rtl/slice/srs_cmul.v",
    "rtl/slice/srs_correction_pass.v",
    "rtl/slice/srs_correlator.v",
    "rtl/slice/srs_fit_engine.v",
    "rtl/slice/srs_fit_lane.v",
    "rtl/slice/srs_phasor_rom.v",
    "rtl/slice/srs_rotator.v",
    "rtl/slice/srs_slice.v",
    "rtl/slice/srs_slice_seq.v",
    "rtl/slice/srs_subband_store.v",
    "rtl/slice/srs_tap_output.v",
    "rtl/top/srs_ahb_regs.v",
    "rtl/top/srs_align_ctrl.v",
    "rtl/top/srs_chest.v",
    "rtl/top/srs_coef_broadcast.v",
    "rtl/top/srs_cordic.v",
    "rtl/top/srs_corr_sum.v",
    "rtl/top/srs_reg_mirror.v",
    "rtl/top/srs_reset.v",
    "rtl/top/srs_sample_ingress.v",
    "rtl/top/srs_slice_ctrl.v",
    "rtl/top/srs_tap_merge.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0172,
      "target_ns": 1.0172
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "srs_chest_tb",
    "files": [
      "tb/srs_chest_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=full_load",
      "+test=idle",
      "+test=partial",
      "+test=n512",
      "+test=hop_offsets",
      "+test=bad_tag",
      "+test=one_hop",
      "+test=gap_violation",
      "+test=tap_stall",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=enables_resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/srs_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x256",
    "srs_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/srs_chest/config.mk",
    "sdc": [
      "constraints/srs_chest.sdc"
    ]
  },
  "goal": {
    "figure": "fit_latency_margin_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
