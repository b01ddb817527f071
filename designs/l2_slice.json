{
  "top": "l2_slice",
  "files": ["rtl/nettle_pkg.sv", "rtl/wrap/*.sv", "rtl/slice/*.sv", "rtl/l2_slice.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "nettle_l2_tb",
    "instance": "dut.gen_slice[0].u_slice",
    "files": ["rtl/top/*.sv", "rtl/nettle_l2.sv",
              "tb/nettle_tb_pkg.sv", "tb/xbar_port.sv", "tb/link_controller.sv", "tb/apb_master.sv", "tb/nettle_l2_tb.sv"],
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
  "macros": ["fakeram_256x128", "fakeram7_64x256", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/l2_slice/config.mk", "sdc": ["constraints/l2_slice.sdc"]},
  "goal": {"figure": "bench_atomic_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
