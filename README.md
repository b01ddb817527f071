# Nettle-L2

Nettle-L2 is one cluster of a GPU's L2 cache: eight identical `l2_slice`
partitions and the `nettle_l2` cluster top, in the ASAP7 PDK at 900 MHz. Each
slice is the home of its own 32-byte sectors, caches them in 128-byte lines in
eleven SRAM macros, serves reads, masked writes and far atomics (integer and
FP32 add) from the crossbar, and keeps coherence with the host CPU over a
coherent link. The top holds the port registers, the link agent that merges
the slices' messages onto one link port, and the APB registers. The block
owns its power grid from the bump array down to the rails.

![Placed nettle_l2 (run T7)](runs/images/nettle_l2_place_t7.png)

The placed cluster above is run T7: the eight slices in one column, each
slice's request port registers in the west strip beside it and its response
port registers in the east strip, the link agent in the north region and
the APB registers in the south region.

## Status

The design is **not signed off**. RTL, testbench, protocol models,
constraints and the flow through placement are in place at full size, and
both levels are placed within the placement target. The slice has its clock
tree, but its global routing does not converge yet (section Open items). The
top's clock trunk has been built once on the placed slice's views, without
timing repair. Routing, GDS, power and IR analysis and the full sign-off runs
have not been made at either level, and the RTL is not frozen. `.ci/run`
passed on a clean clone of commit c1f4178 in 27.4 minutes, mutant checks of
both levels included (earlier runs had skipped them, see commit c1f4178).

The table below gives each target against its measured result, with the run
and commit that made it. Runs are described in `runs/runs.rst`. Timing is at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the locked uncertainty,
with ideal clocks unless the row says otherwise.

| target | limit | measured | run, commit |
|---|---|---|---|
| read-hit latency, west pin to first beat at the east pin | at most 10 cycles | 8 cycles | bench `test=hit_latency`, 62ece1b |
| sector read interval a slice | at most 2.0 cycles | 2.0 | bench `test=stream`, 62ece1b |
| sector write interval a slice | at most 2.0 cycles | 2.0 | bench `test=stream`, 62ece1b |
| far-atomic interval a slice, peak workload | at most 2.0 cycles | 1.258 (sign-off's run) | bench `test=workload`, 62ece1b |
| setup, slice, after placement | 0 at sign-off, within 55 ps at placement | met, worst slack +50.7 ps (S5 on the earlier floorplan: -36.8 ps) | S7, 32759e3 |
| setup, slice, after clock tree and repair (propagated clocks) | 0 | -17.1 ps on one clock-gate enable (S5: +0.4 ps) | S7, 32759e3 |
| setup, top, after placement | within 55 ps at placement | -33.7 ps, TNS -0.055 ns | T7, and T8 by make at 9abae96 |
| hold at SS and FF | 0 | not measured at sign-off; in the slice flow, repair left -57.5 ps on scan-in pins after 1,645 buffers (S5 met with 8,952) | S7 |
| static IR drop at 1.25 x peak power | 3% (2.0% top and 0.4% slice at peak) | not measured | |
| SLVT share | at most 25% of cells | slice 6.6% (after clock tree), top 8.0% (synthesized) | S5; `make check-slvt-share` on the top's synthesis |
| scan chain length | at most 250 flops | slice 213 (45 chains), top 228 (60 chains) | S5, T7 |
| slice utilization at the floorplan | 53% | 53.0% (placed 56.0%) | S5, `make check-utilization-floorplan`; CI's check, 55.9% as placed |
| slice cells | 26,000 planned, 52,000 locked | 43,789 synthesized | S5 |
| top cells | 16,000 planned, 32,000 locked | 39,068 synthesized | T7 |
| mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 at both levels | `signoff run --only mutants`, 62ece1b |
| coverage, all runs | 90% of lines and branches | top 99.33% and 99.23%, slice 99.68% and 99.79% | `signoff run --only coverage`, 62ece1b |

Both levels synthesize well above the plan's estimates: the slice's tracker
alone is about 18,500 cells at 28 request entries, and the top's port
registers need a three-entry queue at every slice output to keep the slice
pins flop to flop. TRACKER_ENTRIES is therefore at the bottom of its accepted
range, 24 (20 request and 4 write-back entries). No function was cut and
nothing was padded. Both levels are within the sign-off size limit of 1.5
times their locked cell counts. The read-hit latency is judged by the
sign-off command's goal on the bench's figure; `make latency` measures the
link agent's and the counters' latencies that the specification lists.

## Open items

- The slice's global routing does not converge. With the platform's 25%
  margin on every layer, the first pass left a total overflow of 41,596,
  and after the rip-up rounds the congestion report still summed 15,505.
  With 5% on M4 and M6 and 15% elsewhere (`flow/scripts/slice_fastroute.tcl`)
  the first pass left 9,434 and 16,138 remained after 15 rounds
  (`runs/slice_route_congestion.rst`). The overflow is horizontal, over the
  bank pairs on either side of the data path (x = 160 to 240 um and 300 to
  380 um), where only M6 runs east and west over the upright macros. The
  plan counted about 900 crossing nets against 1,150 M6 tracks; the routed
  demand is higher. Run S6 moved the link pins over the data path, which
  cleared bank pairs 2 and 3 and left the overflow in one column where bank
  pair 1 meets the register files (design review F1). Run S7 moved the
  register files to the east side of the middle region: 9,722 after round
  5, still over bank pair 1, where the west half's read and write buses,
  the request data and the west end's control cross on M6 alone. The next
  candidate is taller rows above and below the macros, which changes the
  outline. This blocks the slice's GDS, its views from the routed database
  and everything after them at the top.
- The top's clock trunk (`flow/scripts/top_clock.tcl`, entry at the middle
  of the west edge, a node and a tap in every channel) was built once (run
  T8) on the placed slice's views, whose clock pin carries the slice's
  whole unbuilt tree. Its delay lines are set from that run and the slice's
  mean register clock arrival of about 460 ps (run S5); the balance must be
  read again on the routed slice's views.
- No full `signoff` run, GDS, power, IR, DRC, LVS or hold figure at
  sign-off exists for either level. `make signoff` is written but has not
  been run to its end; its run time is not known.
- The project's own checks (`make checks`, `make checks-bad`) were run on
  the slice's placed and clock-tree netlists and on a trial top netlist;
  each bad input was seen to fail. Flat timing was tried only without
  parasitics.
- Mutant survivors: at the top, the grant buffer hold in `link_in`, the
  upgrade load in `msg_builder` (it changes request fields only while valid
  is low) and the PLRU reset value (the specification leaves that victim
  free); in the slice configuration, a probe passing an operation in BK for
  one tracker entry, a read that arrives as its tail issues, and the old
  value register's clock-gate enable. One caught mutant at the top (a read
  meeting its issuing tail in entry 12 of slice 4) is caught only by the
  sign-off seed's timing.
- The reference model in `model/nettle_ref.py` hands out 32 tracker tags from
  one pool, while the RTL has 20 request and 4 write-back entries. The bench
  does not compare tags with the model, so no check depends on it.

## Test command

    make ci

`.ci/run` installs what it needs and calls it. It runs the reference model's
unit tests, `signoff run --only lock,design,bench,coverage` on both levels,
the mutant check on both levels, the slice flow through global placement
with the tool's own checks of constraints, macros and supplies, `signoff run
--early` on both levels, and the floorplan check's test on a bad input.

Other entry points:

| command | what it does |
|---|---|
| `make model` | both Murphi models with rumur (outside CI, about 2.5 minutes) |
| `make place-slice` | the slice through synthesis and placement (8 threads, about 25 minutes) |
| `make abstract-slice-placed place-top SLICE_ABSTRACT=placed` | the slice's abstract and views from its placement, then the top through placement |
| `make abstract-slice`, `make final-top` | each level to GDS and the slice's views (not yet completed, see Open items) |
| `make signoff` | both levels to GDS, `signoff run` on each, then the own checks |
| `make checks`, `make checks-bad` | the own checks on the final databases, and each on its bad input |
| `make latency` | the link agent's and counters' latencies |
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
