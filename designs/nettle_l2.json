{
  "top": "nettle_l2",
  "files": ["rtl/nettle_pkg.sv", "rtl/wrap/*.sv", "rtl/slice/*.sv", "rtl/l2_slice.sv", "rtl/top/*.sv", "rtl/nettle_l2.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "nettle_l2_tb",
    "files": ["tb/nettle_tb_pkg.sv", "tb/xbar_port.sv", "tb/link_controller.sv", "tb/apb_master.sv", "tb/nettle_l2_tb.sv"],
    "inc": [],
    "data": ["tests/cases/atomic_vectors.hex"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=stream", "+test=hit_latency", "+test=backpressure",
                 "+test=collide_probe", "+test=collide_pipe", "+test=probe_burst", "+test=core_reset",
                 "+test=apb_reset", "+test=apb_poll", "+test=unexpected", "+test=protocol"]
  },
  "spec": "doc/spec.rst",
  "model": "model/nettle_ref.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256", "fakeregfile_64x64", "l2_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/nettle_l2/config.mk", "sdc": ["constraints/nettle_l2.sdc"]},
  "goal": {"figure": "bench_atomic_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
