{
  "top": "reef_hdrm",
  "files": [
    "rtl/hdrm_clock_gate.v",
    "rtl/hdrm_lane_bank.v",
    "rtl/hdrm_sync.v",
    "rtl/hdrm_reset_sync.v",
    "rtl/hdrm_sram_256x128.v",
    "rtl/hdrm_sram_256x256.v",
    "rtl/hdrm_normalize.v",
    "rtl/hdrm_ring_node.v",
    "rtl/hdrm_shadow.v",
    "rtl/hdrm_input.v",
    "rtl/hdrm_stall.v",
    "rtl/hdrm_output.v",
    "rtl/hdrm_ghost.v",
    "rtl/hdrm_weight_row.v",
    "rtl/hdrm_weight_area.v",
    "rtl/hdrm_weights.v",
    "rtl/hdrm_reduce.v",
    "rtl/hdrm_expand.v",
    "rtl/hdrm_row_buffer.v",
    "rtl/hdrm_level0.v",
    "rtl/hdrm_level1.v",
    "rtl/hdrm_level2.v",
    "rtl/hdrm_collapse.v",
    "rtl/hdrm_pyramid.v",
    "rtl/reef_hdrm.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "reef_hdrm_tb",
    "files": [
      "tb/reef_hdrm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sustained_w16",
      "+test=sustained_w64",
      "+test=small",
      "+test=stall_bursts",
      "+test=stall_toggle",
      "+test=frames",
      "+test=reset_compute",
      "+test=reset_ring",
      "+test=malformed",
      "+test=ramps_clip",
      "+test=ghosts_noise"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hdrm_model.c",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/reef_hdrm_func.sdc",
      "flow/reef_hdrm_shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A 48 Cycles/MB H.264/AVC Deblocking Filter Architecture for Ultra High Definition Applications",
      "A study on the fast deblocking filter for H.264/AVC"
    ]
  }
}
