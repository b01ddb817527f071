# Nettle-L2

Nettle-L2 is one cluster of a GPU's L2 cache: eight identical `l2_slice`
partitions and the `nettle_l2` cluster top, in the ASAP7 PDK at 900 MHz. Each
slice is the home of its own 32-byte sectors, caches them in 128-byte lines in
eleven SRAM macros, serves reads, masked writes and far atomics (integer and
FP32 add) from the crossbar, and keeps coherence with the host CPU over a
coherent link. The top holds the port registers, the link agent that merges
the slices' messages onto one link port, and the APB registers. The block
owns its power grid from the bump array down to the rails.

![Placed nettle_l2 (run T9)](runs/images/nettle_l2_place_t9.png)

The placed cluster above is run T9: the eight slices in one column, each
slice's request port registers in the west strip beside it and its response
port registers in the east strip, the link agent in the north region, the
APB registers in the south region, and the repeaters of the link buses in
the channels between the slices.

![Routed l2_slice (run S10)](runs/images/l2_slice_route_s10.png)

The routed slice (run S10) has the request input, tracker and tag macro at
the west end, the four bank pairs around the data path and atomic unit, and
a band of rows above and below the macros that carries the bank crossings
on M2 and M4. M6 (light blue) crosses the upright macros.

![Global-route congestion of l2_slice (run S10)](runs/images/l2_slice_congestion_s10.png)

The slice's global route (S10) has no gcell over capacity. The colour is
usage over capacity summed over M2 to M6, from blue (empty) to orange
(full), red marks a gcell with a layer over capacity, and the macros read
full because blocked tracks count as used. The top's maps, with the
overflow over the slices, are in `runs/top_route_congestion.rst`.

## Status

The design is **not signed off**. RTL, testbench, protocol models,
constraints and the flow are in place at full size, and the RTL is frozen
at commit 2f493f2 (`doc/spec.rst`, section 7.6). At 53% partition
utilization the frozen RTL gives these outlines:

| level | width (um) | height (um) | die area (um2) |
|---|---|---|---|
| `l2_slice` | 367.200 | 102.600 | 37,674.72 |
| `nettle_l2` | 487.296 | 975.240 | 475,230.55 |

The slice has been taken to GDS and through a whole `signoff` run (run
S10, `runs/slice_route_chains.rst`): 20 checks pass, among them bench,
coverage, mutants, gatesim, equiv, rtl, crossings, sdc, constrained, power
and drc, and seven fail (structure, routing, lvs, slack, clocks, electrical
and ir). Its scan chains now take each clock gate's flops in a run, which
cut the hold buffers from 11,547 to 4,729, and its detailed route, ended
after four passes, left 107 violations where S8's had stalled at 560. The
top's clock tree balances every clock gate's branch against the slices'
registers (run T10), but its global route does not converge: the slices'
outgoing link buses need about 1,714 M7 tracks above their pins where
about 715 exist (design review F3, `runs/top_route_congestion.rst`). The
top has no GDS and no sign-off run. `.ci/run` passed on a clean clone of
commit f098a3a with an empty environment, in 37.8 minutes on a machine
that was also running a detailed route of the slice.

The table below gives each target against its measured result, with the run
and commit that made it. Runs are described in `runs/runs.rst`. Timing is at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the locked uncertainty,
with ideal clocks unless the row says otherwise.

| target | limit | measured | run, commit |
|---|---|---|---|
| read-hit latency, west pin to first beat at the east pin | at most 10 cycles | 8 cycles | bench `test=hit_latency`, S10's `signoff run` (`runs/signoff.csv`) |
| sector read interval a slice | at most 2.0 cycles | 2.0 | bench `test=stream`, as above |
| sector write interval a slice | at most 2.0 cycles | 2.0 | bench `test=stream`, as above |
| far-atomic interval a slice, peak workload | at most 2.0 cycles | 1.258 | bench `test=workload`, as above |
| setup, slice, after placement | within 55 ps at placement | met, worst slack +46.8 ps | S8, 1d1508a |
| setup, slice, after clock tree and repair (propagated clocks) | 0 | +1.8 ps | S8 |
| setup, slice, at global route after repair | 0 at sign-off | -1.1 ps (S8: -33.9 ps) | S10, 779c189 |
| setup, slice, sign-off (SS, extracted) | 0 | -54.2 ps, 32 endpoints, TNS -0.50 ns | S10, `signoff run` |
| hold, slice, sign-off (SS and FF, extracted) | 0 | -15.0 ps at FF (14 endpoints), -4.6 ps at SS, on scan inputs | S10, `signoff run` |
| hold buffers, slice | | 4,729 (S9: 11,547) | S10 |
| global route overflow, slice | 0 | 0 (S7 without the bands: 9,722) | S8, S10 |
| detailed route violations, slice | 0 | 107 after four passes (S8: 560 after fifteen) | S10 |
| slice power at the peak workload (TT) | | 64.98 mW, SRAMs at the specification's estimates | S10, `signoff run` |
| setup, top, after clock tree and repair | 0 at sign-off | -118.4 ps, TNS -0.27 ns, 7 endpoints (T9: -95.6 ps) | T10, 6174fbe, slice's clock-tree views (estimate) |
| hold, top, after clock tree and repair | 0 at sign-off | met with 8,041 hold buffers (T9: -119.4 ps) | T10 (estimate) |
| global route overflow, top | 0 | 2,051,407 after a first pass; 1,194,647 with M7 opened over the slices | T9, T10 (`runs/top_route_congestion.rst`) |
| static IR drop at peak power, slice | 0.4% | 1.48% on VDD, 1.38% on VSS (99.9% of nodes within 0.44% and 0.52%) | S10, `signoff run` |
| static IR drop at 1.25 x peak power | 3% (2.0% top and 0.4% slice at peak) | top not measured; the slice's share alone is 1.85% at 1.25 x | S10 (slice only) |
| SLVT share | at most 25% of cells | slice 7.2% (final netlist), top 8.0% (synthesized) | S10 (`make check-slvt-share-slice`); the top's synthesis |
| scan chain length | at most 250 flops | slice 213 (45 chains, all flush in the shift simulation), top 228 (60 chains) | S10 (`make check-chain-length-slice check-scan-flush-slice`), T7 |
| slice utilization at the floorplan | 53% | 53.0% (placed 55.9%, 61% after the hold buffers of global route) | S8, `make check-floorplan` |
| slice cells | 26,000 planned, 52,000 locked | 43,789 synthesized | `signoff run --only size`, S8 |
| top cells | 16,000 planned, 32,000 locked | 39,068 synthesized | T7 |
| mutants caught | 26 of 30 and 14 of 20 | slice configuration 29 of 30 and 18 of 20; top 29 of 30 and 18 of 20 (62ece1b) | S10's `signoff run`; top `signoff run --only mutants`, 752b81d |
| coverage, all runs | 90% of lines and branches | top 99.33% and 99.23%, slice 99.68% and 99.79% | `signoff run --only coverage`, 62ece1b; slice again on 752b81d |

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

- The slice is not signed off. S10's whole `signoff` run failed seven
  checks (`runs/slice_route_chains.rst`, section 5): a constant output
  (`lnk_req_kind[1]`, since listed under `[[allow]]` with its reason), the
  router's 107 markers and 14 shorts, setup -54.2 ps and hold -15.0 ps,
  port-register clock skew of 168 ps against 55.6 ps and clock-pin slew
  of 154 ps against 60 ps, signal slew on 190 pins, the scan-out gates'
  load and unbuffered scan ports, and IR drop. No ECO round has been run
  on the routed database yet.
- The slice's IR drop is 1.48% on VDD and 1.38% on VSS at 64.98 mW,
  against its share of 0.4%. The worst spots are a row end in bank pair
  1's register channel, which has one M5 strap, and the register files'
  supply pins; 99.9% of nodes are within 0.44% and 0.52%. The slice's grid
  needs more M5 (12% used by signals). With the top not measured, the
  drop at 1.25 times peak power is not known; the slice's share alone
  would be 1.85% there.
- The clock gates hang on leaves of the registers' tree, so gated
  registers are clocked 138 ps later than free ones on average and up to
  213 ps later (slow corner). This fails sign-off's port-register skew and
  costs hold buffers. Moving the gates up the tree (trial S11) removed the
  lateness but slowed the whole tree by 69 ps and cost more buffers and
  setup than it saved, so the moves need buffers of their own.
- S10's detailed route was ended after four passes so that the slice could
  reach GDS and sign-off sooner; a route to its end was not run.
- The top's global route does not converge (design review F3). The router
  closes its top layer over a macro, so with M7 as the top layer nothing
  may cross a slice; naming M8 as the top layer with no capacity opens M7
  and halves the overflow. The rest lies where all eight slices' link
  buses rise to M7 in one window about 75 um wide. Spreading the buses by
  their own repeaters (`flow/scripts/top_link_buses.tcl`) fills the whole
  width instead; whether they fit after the router's rip-up rounds, with
  M7's stock derating removed, is not known. The top's flow now does all
  three (`NETTLE_LINK_BUSES`, `top_grt_layers.tcl` and the detailed route
  held to M7 in `flow/nettle_l2/config.mk`). Run T11, the first with them,
  stopped in its tree step: setup repair left -230.9 ps, worse than T10,
  because the long link paths now run through the spread repeaters, and
  hold repair reached the resizer's buffer limit (RSZ-0060) after 18,005
  buffers with -49.1 ps left. T11 has no global route. Without the
  spread, a global route of T10 with M7 opened still listed more than
  20,000 congested gcells after 15 rounds, in the column above the link
  pins, where about 1,714 wires meet about 715 M7 tracks.
- The top's remaining setup misses are on the APB hold gate's enable and,
  before repair, on the grant data from the north region into slices 0
  and 1 (T10).
- T9 and T10 read the slice's clock-tree views; their figures are
  estimates, and the tap balance must be set again from the routed slice's
  insertion delay (`NETTLE_SLICE_INSERTION_PS`, 535 ps from S8's tree).
  The top has no GDS, power, IR, DRC, LVS or sign-off run. `make signoff`
  has not been run to its end. Flat timing was tried only without
  parasitics.
- `.ci/run` took 28.2 minutes on a clean clone of dfe22bd and 37.8 on one
  of f098a3a, both beside a detailed route of the slice, over the 20-minute
  aim. With 8 threads the slice's global placement in CI took 624 s,
  against 488 s on 4 threads in an earlier run. The two mutant checks (6
  and 4 threads) run at the same time, so 8 more threads oversubscribe the
  15 cores, and the placement is back on 4. The two early runs now go side
  by side. CI was not timed on an idle machine.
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
| `make final-top SLICE_ABSTRACT=cts` | the top on the views of the slice's clock-tree database (run T9's setting) |
| `make flow-images`, `make flow-images-top` | pictures of the placed slice and top |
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
