{
  "top": "kirkconnel_chip",
  "files": [
    "rtl/kirkconnel_pkg.sv",
    "rtl/cam_if.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_inverter.sv",
    "rtl/contour_buf.sv",
    "rtl/event_queue.sv",
    "rtl/frame_timer.sv",
    "rtl/frontend.sv",
    "rtl/host_if.sv",
    "rtl/hull.sv",
    "rtl/hull_contour.sv",
    "rtl/hull_cross.sv",
    "rtl/hull_divide.sv",
    "rtl/hull_figures.sv",
    "rtl/hull_melkman.sv",
    "rtl/hull_rows.sv",
    "rtl/hull_sqrt.sv",
    "rtl/linker.sv",
    "rtl/mask_buf.sv",
    "rtl/mbist.sv",
    "rtl/mbist_collar.sv",
    "rtl/moments.sv",
    "rtl/pixel_fifo.sv",
    "rtl/reset_control.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/spi_regs.sv",
    "rtl/sram_wrap.sv",
    "rtl/synchronizer.sv",
    "rtl/tap.sv",
    "rtl/tracer.sv",
    "rtl/kirkconnel_core.sv",
    "rtl/kirkconnel_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "cam_clk",
      "period_ns": 16.666,
      "target_ns": 16.666
    },
    {
      "port": "tap_tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kirkconnel_tb",
    "files": [
      "tb/kirkconnel_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bist +case=small_frames",
      "+test=resets +case=small_frames",
      "+test=settings +case=small_frames",
      "+test=host_stall +case=stall",
      "+test=shapes +cases=geometry +frame_period=16384",
      "+test=shapes +cases=specks_long +frame_period=16384",
      "+test=shapes +cases=ragged_blobs +frame_period=16384",
      "+test=lines +case=narrow_lines +gap_frames=3 +fast_frames=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kirkconnel_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_trace_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
