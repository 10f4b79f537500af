{
  "top": "ptc",
  "files": [
    "rtl/ptc_pkg.sv",
    "rtl/ptc_sync.sv",
    "rtl/ptc_reset_sync.sv",
    "rtl/ptc_reset_fanout.sv",
    "rtl/ptc_clock_gate.sv",
    "rtl/ptc_mesh_sram.sv",
    "rtl/ptc_ring_sram.sv",
    "rtl/ptc_mesh_store.sv",
    "rtl/ptc_raster.sv",
    "rtl/ptc_row_setup.sv",
    "rtl/ptc_reciprocal.sv",
    "rtl/ptc_geometry_round.sv",
    "rtl/ptc_geometry.sv",
    "rtl/ptc_ring_bank.sv",
    "rtl/ptc_ring_camera.sv",
    "rtl/ptc_ring.sv",
    "rtl/ptc_ring_interpolate.sv",
    "rtl/ptc_filter.sv",
    "rtl/ptc_apb_regs.sv",
    "rtl/ptc_shadow.sv",
    "rtl/ptc_blend.sv",
    "rtl/ptc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.893, "target_ns": 0.893},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ptc_tb",
    "files": [
      "tb/models/fakeram7_256x256.v",
      "tb/models/fakeram_256x64.v",
      "tb/ptc_tb_apb_master.sv",
      "tb/ptc_tb_beat_source.sv",
      "tb/ptc_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=edges",
      "+test=backpressure",
      "+test=mesh",
      "+test=commit",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=setup_late",
      "+test=camera_frames",
      "+test=reset_streams",
      "+test=fallback"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ptc_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
