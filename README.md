# Nettle-L2

Nettle-L2 is one cluster of a GPU's L2 cache: eight identical `l2_slice`
partitions and the `nettle_l2` cluster top, in the ASAP7 PDK at 900 MHz. Each
slice is the home of its own 32-byte sectors, caches them in 128-byte lines in
eleven SRAM macros, serves reads, masked writes and far atomics (integer and
FP32 add) from the crossbar, and keeps coherence with the host CPU over a
coherent link. The top holds the port registers, the link agent that merges
the slices' messages onto one link port, and the APB registers. The block
owns its power grid from the bump array down to the rails.

![Placed l2_slice (run S3)](runs/images/l2_slice_place.png)

The placed slice above is run S3: the tag macro and tracker at the west end,
four bank pairs facing their bank channels, the atomic unit and its operand
queues between the second and third pairs.

## Status

The design is **not signed off**. The RTL, testbench, protocol models,
constraints and the flow through placement are in place at full size. Clock
trees, routing, GDS, the power and IR analysis and the full sign-off runs have
not been made yet, and the RTL is not frozen.

The table below gives each target against its measured result, with the run
and commit that made it. Runs are described in `runs/runs.rst`.

| target | limit | measured | run, commit |
|---|---|---|---|
| read-hit latency, west pin to first beat at the east pin | at most 10 cycles | 8 cycles | bench `test=hit_latency`, 8b2e1f3 |
| sector read interval a slice | at most 2.0 cycles | 2.0 | bench `test=stream`, 8b2e1f3 |
| sector write interval a slice | at most 2.0 cycles | 2.0 | bench `test=stream`, 8b2e1f3 |
| far-atomic interval a slice, peak workload | at most 2.0 cycles | 1.258 | bench `test=workload`, 8b2e1f3 |
| setup at SS, 0.63 V, 100 C, slice, after placement | 0 at sign-off, within 55 ps at placement | 0 ps (worst +21.6 ps) | S3, 9c1ef53 with slice changes committed in 61c82e6 |
| setup at SS, top, after placement | as above | -674 ps, not met | T2, 6813272 |
| hold at SS and FF | 0 | not measured (no clock tree yet) | |
| static IR drop at 1.25 x peak power | 3% (2.0% top and 0.4% slice at peak) | not measured | |
| SLVT share | at most 25% of cells | 6.8% (slice, placed) | S3 |
| scan chain length | at most 250 flops | 213 (slice), 229 (top) | S3, T2 |
| slice utilization at the floorplan | 53% | 52.9% (placed 56.4%) | S3 |
| slice cells | 26,000 planned, 52,000 locked | 43,711 synthesized | S3 |
| top cells | 16,000 planned, 32,000 locked | 36,608 synthesized | T2, 6813272 |

Both levels synthesize well above the plan's estimates: the slice's tracker
alone is about 18,500 cells at 28 request entries, and the top's port
registers need a three-entry queue at every slice output to keep the slice
pins flop to flop. TRACKER_ENTRIES is therefore at the bottom of its accepted
range, 24 (20 request and 4 write-back entries). No function was cut and
nothing was padded. The synthesized top (36,608 cells) is within the
sign-off size limit of 1.5 times the locked 32,000, and the slice (43,711)
within 1.5 times 52,000.

## Open items

- Top placement misses setup (run T2: -674 ps, TNS -267 ns; run T3 after the
  first re-pipelining: -879 ps, TNS -5.7 ns). The link agent was re-pipelined
  again in commit ba00428, which has not been placed yet. Until the top is
  within 55 ps at placement, its clock tree and routing are not started.
- Clock trees, routing, GDS, power and IR, and full `signoff` runs at both
  levels are not made. Hold, IR drop and DRC have no figures yet.
- Coverage is not yet in CI (it starts at RTL freeze).
- The mutant check is open (`signoff/pending`). It passed its bars on commit
  8b2e1f3 (26 of 30 over all modules, 14 of 20 in control logic), but after
  the top's link agent rework (ba00428) a new survivor in the event counters
  brings it to 25 of 30 (83.3%, bar 85%). Commit 3e01485 added stimulus for
  the earlier survivors. Its FP32 special values run on slices 0 and 4 while
  the mutant sits in slice 1, so that survivor remains. The other survivors
  (tracker update park bit, way-busy victim rule, grant buffer hold, upgrade
  load in `msg_builder`, tail-issue wake-up, slot pick, held-read match, PLRU
  reset, response credit reset) have no test shown to catch them yet.
- The reference model in `model/nettle_ref.py` hands out 32 tracker tags from
  one pool, while the RTL has 20 request and 4 write-back entries. The bench
  does not compare tags with the model, so no check depends on it.
- The slice RTL of commit 8b2e1f3 (24 tracker entries, tracker updates
  applied in BK) has not been placed by `make place-slice`; run S3 is of an
  earlier tree. A placement of it outside the project flow's settings (RVT and
  LVT only, no timing repair) missed on output-port paths by up to 47.6 ps,
  because slice port flops are not yet held next to their pins.

## Test command

    make ci

`.ci/run` installs what it needs and calls it. It runs the reference model's
unit tests, `signoff run --only lock,design,bench` on both levels, the mutant
check, the slice flow through global placement with the tool's own checks of
constraints, macros and supplies, `signoff run --early` on both levels, and
the floorplan check's test on a bad input.

Other entry points:

| command | what it does |
|---|---|
| `make model` | both Murphi models with rumur (outside CI, about 2.5 minutes) |
| `make place-slice` | the slice through synthesis and placement (8 threads, about 15 minutes) |
| `make abstract-slice-placed place-top` | the slice's abstract and views from its placement, then the top through placement |
| `make check-floorplan` | the floorplan and scan rules on the placed slice |

## Tools

The project needs the tools of this machine's image: OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Yosys with its slang front end,
Verilator, Icarus Verilog, OpenROAD and KLayout, rumur (Debian) for `make
model`, pytest for the model tests, and the installed `signoff` command,
which is the project's sign-off. Only its SIGNOFF PASS counts as signed off.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `nettle_pkg.sv`, the two levels, `slice/`, `top/` and the wrappers in `wrap/` |
| `sim/` | simulation models of the three SRAM macros |
| `tb/` | the top-level testbench and the atomic unit's unit bench |
| `model/` | the Python reference model, its vector generator and tests, and the Murphi models in `murphi/` |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | ORFS settings, Tcl hooks and the Python outline and bump generator |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | specification, interface specification and design review |
| `runs/` | the run table, run records and layout pictures |
| `tests/cases/` | vectors and bad inputs the project writes itself |
