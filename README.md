# Nettle-L2

Nettle-L2 is one cluster of a GPU's L2 cache: eight identical `l2_slice`
partitions and the `nettle_l2` cluster top, in the ASAP7 PDK at 900 MHz. Each
slice is the home of its own 32-byte sectors, caches them in 128-byte lines in
eleven SRAM macros, serves reads, masked writes and far atomics (integer and
FP32 add) from the crossbar, and keeps coherence with the host CPU over a
coherent link. The top holds the port registers, the link agent that merges
the slices' messages onto one link port, and the APB registers. The block
owns its power grid from the bump array down to the rails.

![Placed nettle_l2 (run T13)](runs/images/nettle_l2_place_t13.png)

The placed cluster above is run T13: the eight slices in one column, each
slice's request port registers in the west strip beside it and its response
port registers in the east strip, the link agent in the north region under
the link pins, and the APB registers and scan pins in the south region.

![Routed l2_slice (run S13)](runs/images/l2_slice_route_s13.png)

The routed slice (run S13) has the request input, tracker and tag macro at
the west end, the four bank pairs around the data path and atomic unit, and
a band of rows above and below the macros that carries the bank crossings
on M2 and M4. M6 (light blue) crosses the upright macros. The link pins
run along the whole north edge and the scan pins along the south edge.

![Global-route congestion of l2_slice (run S13)](runs/images/l2_slice_congestion_s13.png)

The slice's global route (S13, with the link pins along the north edge and
the scan pins along the south edge) has no gcell over capacity. The colour is
usage over capacity summed over M2 to M6, from blue (empty) to orange
(full), red marks a gcell with a layer over capacity, and the macros read
full because blocked tracks count as used. The top's maps, with the
overflow over the slices, are in `runs/top_route_congestion.rst`.

## Status

The design is **not signed off**. RTL, testbench, protocol models,
constraints and the flow are in place at full size. The RTL is frozen at
commit 978455f (`doc/spec.rst`, section 7.6), after S10's sign-off run
moved the port registers of both levels off their clock gates (design
review F5). At 53% partition utilization the frozen RTL gives these
outlines:

| level | width (um) | height (um) | die area (um2) |
|---|---|---|---|
| `l2_slice` | 368.064 | 102.600 | 37,763.37 |
| `nettle_l2` | 487.296 | 975.240 | 475,230.55 |

The slice reached GDS and a whole `signoff` run in S10
(`runs/slice_route_chains.rst`) and again in S13 (`runs/slice_route_ports.rst`),
which answers S10's misses with free port registers, a buffer of its own for
each SRAM clock, a denser M5 grid, buffered scan ports, and link and scan pins
spread along the slice's edges. S13's global route converged with no
overflow, its detailed route (10 threads, six passes, 2 hours 53 minutes)
ended with 14 violations, and its whole sign-off run (S13B, 45 minutes 50
seconds, `runs/signoff.csv`) gives **SIGNOFF FAIL**: 20 checks pass, among
them bench, coverage, equiv, gatesim, mutants and power (65.79 mW), and 7
fail: electrical and slack (a net that a BUFx2 drives over 55 um reaches
1.07 ns of slew, and setup misses by 431.6 ps behind it; hold -20.4 ps at
FF), clocks (port-register skew 173 ps, clock slew 171 ps on 66 pins), ir
(0.42% on VDD, 0.53% on VSS against 0.4%), and routing, lvs and drc (four
shorts left by the router). The port-register skew comes from the tree: the
port registers are free, two thirds of the registers are gated, and the
tree adds no insertion delay, so the port registers come about 80 ps before
the mean (section 6). `flow/scripts/slice_port_delay.tcl` puts them on delay
lines after the tree; on S13's tree it brought all 749 within the window, and
run S14 with it met hold at global route with no overflow and setup at
-44.3 ps (S13: -405.6 ps on the same report). S14's detailed route had not
ended at this commit. A post-route ECO of S13 (S13E) repaired setup, hold,
slew and the clock slews before routing, but its detailed route stood at
over a million violations in its first pass and was stopped (section 7).

The top (runs T12 and T13, `runs/top_route_pins.rst`) now places and builds
its tree on the slice's spread pins. Its global route still overflows over
the slices' east half, about half as much every five rounds (10,514
congested gcells after five rounds, 5,460 after ten, against a full list of
20,000 in T10). A route that leaves the rest to the detailed router
(T13B, 5 rounds) ended with an overflow of 12,150, mostly vertical over
the western third of the slices' response pins, and the flow's power
recovery then stopped on that congestion. The top has no detailed route,
GDS or sign-off run. `.ci/run` passed on a clean clone of
commit c661363 with an empty environment, in 45.1 minutes beside both
levels' runs.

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
| setup, slice, at global route after repair | 0 at sign-off | -9.9 ps, TNS -0.017 ns, repaired to a 30 ps margin (S10: -1.1 ps without) | S13, 280f247 |
| setup, slice, sign-off (SS, extracted) | 0 | -431.6 ps, 149 endpoints, TNS -4.70 ns, behind one 1.07 ns slew (S10: -54.2 ps) | S13, `signoff run` (partial) |
| hold, slice, sign-off (SS and FF, extracted) | 0 | -7.1 ps at SS, -8.2 ps at TT, on one grant beat register (S10: -15.0 ps at FF) | S13, `signoff run` (partial) |
| hold buffers, slice | | 3,829 at global route (S10: 4,729, S9: 11,547) | S13 |
| port-register clock spread, slice | within 55.6 ps of the mean | 787 of 794 after the tree, 7 chain heads outside (S10 at sign-off: 513 of 793 outside) | S12 (placement parasitics, SS) |
| global route overflow, slice | 0 | 0 after 7 rounds (S12 with the scan pins in one corner: 4 after 30) | S13 |
| detailed route violations, slice | 0 | 14 after six passes (S10: 107 after four) | S13 |
| slice power at the peak workload (TT) | | 65.79 mW, SRAMs at the specification's estimates (S10: 64.98 mW) | S13, `signoff run` |
| setup, top, after clock tree and repair | 0 at sign-off | -100.9 ps, TNS -0.18 ns, 3 endpoints (T10: -118.4 ps) | T13, 978455f, S10's slice views (estimate) |
| hold, top, after clock tree and repair | 0 at sign-off | -74.1 ps, TNS -7.33 ns, after 12,462 hold buffers (T10: met with 8,041) | T13 (estimate) |
| global route overflow, top | 0 | 10,514 congested gcells after 5 rounds, 5,460 after 10 (T10: over 20,000 after 15) | T13 (`runs/top_route_pins.rst`) |
| static IR drop at peak power, slice | 0.4% | 1.48% on VDD, 1.38% on VSS (99.9% of nodes within 0.44% and 0.52%) | S10, `signoff run` |
| static IR drop at 1.25 x peak power | 3% (2.0% top and 0.4% slice at peak) | top not measured; the slice's share alone is 1.85% at 1.25 x | S10 (slice only) |
| SLVT share | at most 25% of cells | slice 7.2% (final netlist), top 8.0% (synthesized) | S10 (`make check-slvt-share-slice`); the top's synthesis |
| scan chain length | at most 250 flops | slice 213 (45 chains, all flush in the shift simulation), top 228 (60 chains) | S10 (`make check-chain-length-slice check-scan-flush-slice`), T7 |
| slice utilization at the floorplan | 53% | 53.0% (placed 55.9%, 61% after the hold buffers of global route) | S8, `make check-floorplan` |
| slice cells | 26,000 planned, 52,000 locked | 44,403 synthesized (S8: 43,789) | S12 |
| top cells | 16,000 planned, 32,000 locked | 39,068 synthesized | T7 |
| mutants caught | 26 of 30 and 14 of 20 | slice configuration 29 of 30 and 18 of 20; top 29 of 30 and 17 of 20 | S10's `signoff run`; top `signoff run --only mutants`, 978455f |
| coverage, all runs | 90% of lines and branches | top 99.33% and 99.25%, slice 99.68% and 99.79% | `signoff run --only coverage`, top on 978455f; slice on 752b81d, bench and coverage passed again on 5568a68 |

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

- Neither level is signed off. S13's sign-off run had not ended at this
  commit (mutants, gatesim, rtl, ir, drc, routing, levels, goals, faults
  and record were still running); four of its finished checks fail and
  are listed in `signoff/pending` with their figures. IR drop on S13's
  denser grid is therefore not known; the pending row carries S10's.
- The slice's global route repairs to 30 ps of setup margin, which took
  most of its 65 minutes and left -9.9 ps (TNS -17 ps) and one hold miss
  of -11.3 ps, on the scan step from a borrowed chain head into the message
  builder's slot 0. That step crosses about 300 ps of clock skew.
- The post-route ECO stage (`make eco-slice`, `flow/scripts/slice_eco.tcl`)
  was tried on a copy of S10's routed database only. Its repair left
  +1.0 ps setup, +10.2 ps hold and no slew or capacitance miss before
  routing, but its detailed route on 4 threads did not end within the trial,
  so no routed result of it exists. `make signoff` does not call it.
- The slice's detailed route is held to six passes
  (`DETAILED_ROUTE_END_ITERATION`) and the top's to three, so that both
  reach GDS within a working session; what they leave stands as a miss.
- The top's global route does not converge in 30 rounds on the slice's new
  pins. The overflow lies over the slices' east half, where the seven lower
  slices' response channels (174 pins each, east of the slice's clock pin)
  rise to M7, about 8,700 of the 10,967 listed after five rounds lying over
  slice x = 190 to 290 um (`runs/top_route_pins.rst`, section 3). The
  flow's power recovery reroutes without `-allow_congestion`, so a route
  that leaves overflow to the detailed router stops there (GRT-0116).
- The top's tree leaves hold at -74.1 ps (TNS -7.33 ns) after 12,462 hold
  buffers, and setup at -100.9 ps on the APB hold gate's enable (T13). Its
  channels' branches still spread over up to 100 ps, since the tree
  builder does not balance the clock gates' trees against the free
  branches; the top's port-register skew has not been measured.
- Flat timing across the hierarchy with parasitics, the top's power and IR
  drop, and therefore the drop at 1.25 times peak power for the cluster,
  are not known. `make signoff` has not been run to its end, and its run
  time is not known. S13 took about 1 hour 50 minutes from synthesis to the
  end of global route on 8 threads (65 minutes of it global route with its
  repair), and its detailed route more than 2 hours on 10; T13 took about
  20 minutes for placement and 20 for its tree on 4 threads, and its
  global route more than 70 minutes.
- `.ci/run` took 45.1 minutes on c661363 beside both levels' runs (28.2 on
  dfe22bd), over the 20-minute aim. CI was not timed on an idle machine.
- Mutant survivors: at the top, the grant buffer hold in `link_in`, the
  upgrade load in `msg_builder` (it changes request fields only while valid
  is low) and the PLRU reset value (the specification leaves that victim
  free); in the slice configuration, a probe passing an operation in BK for
  one tracker entry, a read that arrives as its tail issues, and the old
  value register's clock-gate enable. On 978455f the top's draw also lost
  a read meeting its issuing tail (`tracker.sv:919`, slice 4), which the
  bench had caught before only by the seed's timing: 29 of 30 and 17 of
  20. The protocol run now has a directed test for it
  (`read_at_tail_issue`), which the sign-off's mutated netlist of that
  mutant fails and the unmutated one passes; the mutant check itself was
  not run again. The test reaches request entries 2 to 16, not 0, 1 or 17
  to 19.
- The top's port-register change (978455f) was checked by the bench,
  coverage and mutants, not by a formal comparison with the gated RTL: a
  Yosys equivalence run proved 34,428 of 55,396 points and its inductive
  step had not ended after 20 minutes. It adds about 4,800 enable
  multiplexers, and the `ready` inputs of the outgoing channels now fan
  out to up to 175 enables each.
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
| `make eco-slice` | the post-route ECO on the slice's routed database, then fill and GDS (tried on S10's copy, see Open items) |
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
