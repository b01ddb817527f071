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

The slice reached GDS and a whole `signoff` run in S10, S13 and S16
(`runs/top_route_pins.rst`, section 8). S16, built from a clean checkout of
commit 3c753be, has the denser register-file grid and its port registers on
delay lines; its detailed route ends with 6 violations after six passes,
and its sign-off run gives **SIGNOFF FAIL** with 20 checks passing, among
them ir (0.376% on VDD, 0.329% on VSS against 0.4%) and drc. S17, the same
slice rebuilt from a clean checkout, gave S16's figures again. S17F is
S17's routed slice through the post-route ECO stage, now with the scan
chain heads on delay lines of their own (the first register of each chain
is a port register in func, from its `scan_in` port, and 33 of the 45 were
clocked 94 to 156 ps early), and through a full re-route, fill and GDS
(`runs/top_route_pins.rst`, section 11). The re-route took 2 hours 25
minutes and did not keep the repair's margins: setup -56.2 ps at SS, hold
-40.8 ps at SS and -42.9 ps at FF on the extracted result, against +30.1,
+10.6 and +10.0 ps on the repair's estimate; 5 router markers stay at the
same two places as in S16. S17F's sign-off run is described in section 11.
S18, the slice rebuilt by make from a clean checkout of commit c14e415 on a
new machine, repeats every figure of S16's sign-off run (SIGNOFF FAIL, 21
checks passing, drc and ir among them); its open checks are in
`signoff/pending` (`runs/top_route_pins.rst`, section 12).

The top reached GDS in T14 (on S13), T16 (on S16) and T18 (on S17). T18's
sign-off checks, run as `--only` runs, pass lock, design, bench, coverage,
mutants, gatesim, size, equiv, rtl, structure, crossings, corners,
parasitics, placement, grid, macros and power; slack (setup -265.0 ps at
SS, hold -23.9 ps at FF), electrical (139 slew and 175 capacitance pins),
lvs (1,216 router shorts) and ir (29.88% on VDD, 14.46% on VSS against 2%)
stay open (`runs/top_route_pins.rst`, section 10). Two causes found on T18
are mended in T19 (section 11): the link nets now have a repeater in every
channel they cross, in their pin's column (T18's resizer had put 16 buffers
47 um apart along the west strip on slice 0's request address), and the
rail of the row next to each slice now has vias to the grid (with the
slices' PDN halo of 1.08 um, 9 rails ran 378 um without one; they held
T18's worst IR nodes). T19's global route converges in its first pass with
no overflow (T18: 4 after 30 rounds), and with the flow's repair at global
route (T19R) setup is +0.1 ps and hold +10.0 ps there. T20, the same top rebuilt on S18's
clock-tree views, took one detailed-route pass (20,912 violations) to GDS;
its `--only` runs give setup -51.2 ps at SS (T18: -265.0 ps) and hold
-54.7 ps at FF, ir 13.16% on VDD and 13.57% on VSS at the slices' centre
nodes (T18: 29.88%), with slack, electrical, lvs and ir open and parasitics,
corners, placement, grid, macros and power passing (section 12). The
top's drop there came from the model: sign-off's drop analysis joins a
block's current to the middle of each pin rectangle, and the slice's
abstract gave each supply strap as one. The flow now writes the slice's
abstract with its M6 supply straps in pieces, one for each crossing of
the top's M7 strap pairs (`flow/scripts/split_supply_pins.py`). T21, the
top rebuilt so on S18's final views, routes to 18 markers in seven
detailed-route passes (66 minutes on 14 threads), and its `--only` runs
give ir 1.29% on VDD and 1.25% on VSS against 2% (met), setup -51.2 ps at
SS, hold -41.3 ps at FF, 1,023 of 4,889 port registers outside the clock
window, one lvs short at the router's markers, and placement, power,
grid, macros, parasitics, corners, sdc, constrained and exceptions
passing (section 13).

The table below gives each target against its measured result, with the run
and commit that made it. Runs are described in `runs/runs.rst`. Timing is at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the locked uncertainty,
with ideal clocks unless the row says otherwise.

| target | limit | measured | run, commit |
|---|---|---|---|
| read-hit latency, west pin to first beat at the east pin | at most 10 cycles | 8 cycles | bench `test=hit_latency`, S13B's `signoff run` (`runs/signoff.csv`) |
| sector read interval a slice | at most 2.0 cycles | 2.0 | bench `test=stream`, as above |
| sector write interval a slice | at most 2.0 cycles | 2.0 | bench `test=stream`, as above |
| far-atomic interval a slice, peak workload | at most 2.0 cycles | 1.258 | bench `test=workload`, as above |
| setup, slice, after placement | within 55 ps at placement | met, worst slack +46.8 ps | S8, 1d1508a |
| setup, slice, after clock tree and repair (propagated clocks) | 0 | +1.8 ps | S8 |
| setup, slice, at global route after repair | 0 at sign-off | -9.9 ps, TNS -0.017 ns, repaired to a 30 ps margin (S10: -1.1 ps without) | S13, 280f247 |
| setup, slice, sign-off (SS, extracted) | 0 | -31.8 ps, 23 endpoints, TNS -0.23 ns (S13B: -431.6 ps) | S16, `signoff run` |
| hold, slice, sign-off (SS and FF, extracted) | 0 | -38.0 ps at SS on 9 endpoints, -31.6 ps at FF on 192 (S13B: -20.4 ps at FF) | S16, `signoff run` |
| hold buffers, slice | | 3,829 at global route (S10: 4,729, S9: 11,547) | S13 |
| port-register clock spread, slice | within 55.6 ps of the mean | 33 of 784 outside at sign-off, all scan chain heads (S16, S17); with the heads' own delay lines 0 of 45 heads outside before routing | S16 `signoff run`; S17F's repair step (SS, unrouted lines) |
| global route overflow, slice | 0 | 0 after 7 rounds (S12 with the scan pins in one corner: 4 after 30) | S13 |
| detailed route violations, slice | 0 | 6 after six passes (S13: 14) | S16 |
| slice power at the peak workload (TT) | | 66.45 mW, SRAMs at the specification's estimates (S13B: 65.79 mW) | S16, `signoff run` |
| setup, top, after clock tree and repair | 0 at sign-off | -60.6 ps on the link agent's `slice_ready[1]`, 4 endpoints (T14: -158.1 ps) | T19, S17's routed slice views (placement parasitics) |
| setup and hold, top, at global route after repair | 0 at sign-off | setup +0.1 ps, hold +10.0 ps (the repair's margin), 24 + 11 buffers and 431 hold buffers; without the repair (T19) setup -114.1 ps, hold -64.2 ps at SS | T19R (global-route parasitics) |
| setup and hold, top, extracted after the detailed route | 0 | setup -51.2 ps at SS on 448 endpoints, hold -41.3 ps at FF on 288, output hold -22.6 ps at FF (T20, one pass: setup -51.2 ps, hold -54.7 ps) | T21, `signoff run --only timing` on S18's views |
| hold, top, after clock tree and repair | 0 at sign-off | -59.5 ps, TNS -5.07 ns, after 12,590 hold buffers (T13: -74.1 ps after 12,462) | T14 (placement parasitics) |
| global route overflow, top | 0 | 0 in the first pass, with the link repeaters (T18: 4 after 30 rounds; T16: 7,654 after 5) | T19, 4ebe94c; T19R, with the repair's incremental routes (`runs/top_route_pins.rst`, section 11) |
| static IR drop at peak power, slice | 0.4% | 0.376% on VDD, 0.329% on VSS (S13B: 0.42% and 0.53%) | S16, `signoff run` |
| static IR drop at peak power, top | 2.0% | 1.29% on VDD (9.03 mV), 1.25% on VSS, worst at the clock trunk in the channel between slices 3 and 4 (T20 with whole supply straps in the slice's abstract: 13.16%) | T21, `signoff run --only layout` |
| detailed route violations, top | 0 | 18 after seven passes, all at slice 1's top VDD strap (T20, one pass: 20,912) | T21 |
| static IR drop at 1.25 x peak power | 3% (2.0% top and 0.4% slice at peak) | met by scaling (drop taken as linear in current): top 1.29% at peak on VDD (T21), 1.61% at 1.25 x, plus the slice's 0.376% at peak, 0.47% at 1.25 x: about 2.1% on VDD against 3% (T20, before the supply pins were split: about 17%) | T21 `signoff run --only layout`; S16 and S18 |
| SLVT share | at most 25% of cells | slice 7.2% (final netlist), top 8.0% (synthesized) | S10 (`make check-slvt-share-slice`); the top's synthesis |
| scan chain length | at most 250 flops | slice 213 (45 chains, all flush in the shift simulation), top 228 (60 chains) | S10 (`make check-chain-length-slice check-scan-flush-slice`), T7 |
| slice utilization at the floorplan | 53% | 53.0% (placed 55.9%, 61% after the hold buffers of global route) | S8, `make check-floorplan` |
| slice cells | 26,000 planned, 52,000 locked | 44,403 synthesized (S8: 43,789) | S12 |
| top cells | 16,000 planned, 32,000 locked | 39,068 synthesized | T7 |
| mutants caught | 26 of 30 and 14 of 20 | slice configuration 29 of 30 and 18 of 20; top 29 of 30 and 18 of 20 | S13B's `signoff run`; top `signoff run --only lock,design,rtl,bench,coverage,mutants,gatesim` (T14PRE, f937c7f) |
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

- Neither level is signed off. The slice's open checks (run S18) and the
  top's (T21, drc from T14 and T16) are listed in `signoff/pending` with
  their figures.
- The slice's port registers are on delay lines after the tree
  (`NETTLE_PORT_DELAY`, run S16), and its scan chain heads, which are port
  registers in func too, on delay lines of the ECO stage (S17F). The top's
  taps are set to S16's port-register arrival (520 ps,
  `NETTLE_SLICE_INSERTION_PS`).
- The post-route ECO stage (`make eco-slice`, called by `abstract-slice`
  on a routed slice that it has not repaired) now extracts in a session of
  its own (commit e6ec558), since OpenRCX drops the router's patch wires
  from the database it reads, and moves the cells under the input's router
  markers. Its incremental route (`NETTLE_ECO_ROUTE=incremental`, run S18E)
  kept the unchanged nets' wires but ended at 8,229 violations with setup
  -48.7 ps and hold -50.2 ps, so the full route stays the default and S18
  went to GDS unrepaired. The stage, as it was in S17F, had two steps: the repair
  (`flow/scripts/slice_eco.tcl`) writes `5_2_route_eco_placed.odb`, and the
  route (`flow/scripts/slice_eco_route.tcl`) gives the router the whole
  slice again on the kept guides, since an incremental detailed route over
  kept wires read over a million violations (S13E). On S17's routed slice
  (run S17F) the repair read setup +30.1 ps and hold +10.6 / +10.0 ps on
  global-route parasitics for the nets it changed, but the full re-route
  (2 hours 25 minutes) moved every net, and the extracted result lost those
  margins: setup -56.2 ps at SS, hold -42.9 ps at FF. The stage therefore
  does not close the slice yet. The router reroutes only the nets that a
  repair changed when it runs again in the session that routed (the flow's
  own antenna repair after the detailed route works that way, through
  `POST_DETAIL_ROUTE_TCL`); a new session that reads a routed database
  routes every net. The next step therefore moves the repair into the
  detailed-route stage's session, and moves the cells at the two router
  markers that S16, S17 and S17F share (two abutting mirrored OA211x2 with
  the same input nets at x = 223.3 um, y = 27.4 um; an OR3x1 output beside
  a VDD via stack at x = 204.1 um, y = 4.05 um). S17F's route step also
  wrote its database after the extraction, which drops the router's patch
  wires (sign-off's routing check: 21,879 M2 and 1,960 M3 minimum-area
  misses); the script now writes it first (commit f60f91d).
- The slice's detailed route is held to six passes
  (`DETAILED_ROUTE_END_ITERATION`) and the top's to seven; what they leave
  stands as a miss. T21's route took 66 minutes on 14 threads and left 18
  markers, all where six signal nets drop from M7 to M6 on slice 1's top
  VDD strap (an M6 short to VDD each, and lvs's one short); its peak was
  44 GB, so nothing else large can run beside it on this 48 GB machine
  (S19e's route, started beside T21's sign-off runs, was stopped by the
  kernel).
- The slice's abstract gives each M6 supply strap in 10.8 um pieces, so
  that the cluster's drop analysis takes each slice's current at the
  crossings of the top's M7 straps (`flow/scripts/split_supply_pins.py`).
  The pieces share the slice's current equally; the slice's own current
  map is not carried up to the top.
- Trial S19e (`NETTLE_PORT_DELAY_HEADS=1`, `NETTLE_CLOCK_SPLIT=1`, both
  off by default) puts the scan chain heads on delay lines after the tree
  and splits the slow clock leaves on the global routes, which the ECO
  stage otherwise does after the route; it reached global route with setup
  +13.1 ps and hold -9.0 ps (the split comes after the flow's repair) and
  is still to be routed and signed off.
- The top's open timing on T21: setup -51.2 ps at SS on the request port
  registers (`req_valid[1]`), hold -41.3 ps at FF on the link agent's
  capture registers, output hold -22.6 ps at FF, 1,023 of 4,889 port
  registers outside the clock window, and 365 slew pins at the link
  agent's clock-gate test enables behind the `scan_en` buffer chain. Hold
  at global route met the 10 ps margin, so routing took about 50 ps.
- The top now takes the flow's repair at global route (T19R, no overflow):
  setup +0.1 ps and hold +10.0 ps there, but the hold repair took 1 hour
  50 minutes for 431 buffers on global-route parasitics. It takes no
  antenna repair: the kit has no antenna rules.
- On T19's global route the request port registers in the west strip are
  clocked about 190 ps after the mean arrival of all registers, from which
  their input budget counts, so hold there was -64.2 ps at SS before
  T19R's repair. The top's port-register skew (sign-off's clocks check,
  T14: 4,180 of 4,900 port registers outside the window) has not been
  measured on a routed top since; an own probe on T19R's global route
  finds 589 of 4,902 outside 55.6 ps of the mean of 1,016.4 ps at SS,
  nearly all in the strips of slices 7, 1, 2 and 4, whose taps'
  delay lines are set on placement parasitics.
- The top's `scan_en` reaches its far flops through a serial chain of
  about 50 buffers that the resizer built: 5.5 ns from the pin at SS on
  T19R's global route, 6.7 ps inside the flow's bound of 5.9 ns (T19,
  before the repair: 6.8 ns). No sign-off mode times `scan_en` (both hold
  it by case analysis); a balanced tree is still to be built.
- The top's bump straps run to the die's edge (commit c485635): pdngen had
  ended each M9 strap at its rail's last M8 strap, inside the outer bump
  rows, so T17's ir stopped on feed points beyond the wire. T17's cluster
  power is 554.02 mW at the peak workload. On T18 the feed points lie on the straps and ir runs to its end: 29.88% on VDD (209 mV at a repair buffer in the channel between slices 2 and 3) and 14.46% on VSS, against 2%, with an average VDD drop of 0.93 mV. Those nodes sat on the rails of the rows next to the slices, which had no via to the grid between the strips; from T19 on they have (`make check-rail-vias`), and T20, the first routed top since, drops 13.16% on VDD and 13.57% on VSS at peak, worst at the nodes on which the command hangs each slice's current (`runs/top_route_pins.rst`, section 12); scaled to 1.25 times peak, with the slice's share, that is about 17% against 3%. The top's drc was not
  run to its end (961 windows of the deck, about a minute each, and 45 GB
  at 14 workers in T16). `make signoff` has not been run to its end in
  one go; its stages took, on this machine: slice to global route 37
  minutes, its detailed route 57 (10 threads; 126 in S17 with other runs
  beside it), its post-route ECO 15 for the repair and 145 for the full
  re-route (S17F, 10 threads, beside the top's runs), fill and GDS 5, its
  sign-off run over 55 minutes (S17F, 4 workers, beside the top's runs); the top to the tree
  about 40 (T19, 4 threads), its global route 19 without repair (T19) and
  130 with it (T19R, of which 110 in hold repair), its detailed route 31
  to 65 (14 threads), fill and the final database 12. On this 8-hour
  session the whole chain does not fit in one go. On the new machine
  (S18 and T20, from a clean checkout): the slice to global route 38
  minutes (8 threads), its detailed route 56 (10 threads), fill, GDS and
  views 7, its sign-off run 50 (2 workers, beside the top's runs); the top
  to the tree about 20 (4 threads), its global route with repair 60, its
  one detailed-route pass 30 (14 threads), fill and GDS 20. T21 (the top
  from synthesis on S18's views): to global route with repair 67 minutes
  (4 threads), seven detailed-route passes 66 (14 threads), fill, final
  report and GDS 15; its `--only` runs took 70 minutes for `timing` and
  88 for `layout` (the routing check), side by side. With the slice's ECO
  left out that is about 5 hours from a clean checkout to both GDS and the
  slice's sign-off run; the full ECO route (145 minutes in S17F) and the
  top's whole sign-off run come on top, so `make signoff` has still not
  been timed in one go. T21's whole sign-off run (`-j 6`, 2 hours 45
  minutes, drc 156 minutes of it) ended with **SIGNOFF OPEN**: 22 checks
  passing, ir among them, and routing, drc (1,080 M4.W.3 markers), lvs,
  slack, clocks, electrical and levels open; its figures are in
  `runs/signoff.csv`.
- `.ci/run` took 45.1 minutes on c661363 beside both levels' runs (28.2 on
  dfe22bd), over the 20-minute aim. CI was not timed on an idle machine.
- Mutant survivors: at the top, the grant buffer hold in `link_in`, the
  upgrade load in `msg_builder` (it changes request fields only while valid
  is low) and the PLRU reset value (the specification leaves that victim
  free); in the slice configuration, a probe passing an operation in BK for
  one tracker entry, a read that arrives as its tail issues, and the old
  value register's clock-gate enable. The top's draw on 978455f had also
  lost a read meeting its issuing tail (`tracker.sv:919`); with the directed
  test `read_at_tail_issue` in the protocol run, the top's mutant check
  (`signoff run --only ... mutants` on T14's tree, run T14PRE) catches 29 of
  30 and 18 of 20 again. The test reaches request entries 2 to 16, not 0, 1
  or 17 to 19.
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
| `make congestion-map-slice`, `make congestion-map-top` | congestion maps of each level's own global route |
| `make abstract-slice` | the slice to GDS, its abstract LEF (`l2_slice.lef`) and its timing views (`build/views/l2_slice_{slow,fast,typical}.lib`) |
| `make final-top` | the top to GDS, netlist (`6_final.v`), SPEF (`6_final.spef`) and SDC (`6_final.sdc`) on the slice's views |
| `make abstract-top` | `final-top`, then the cluster's abstract LEF (`nettle_l2.lef`, beside its GDS) and its timing views (`build/views/nettle_l2_{slow,fast,typical}.lib`) |
| `make signoff` | both levels to GDS with their hand-off views, `signoff run` on each, then the own checks |
| `make eco-slice` | outside the build: the post-route ECO on the slice's routed database (repair, then a full route on the kept guides), then fill and GDS. It was last part of `abstract-slice` at commit 764cb78 and last run in S17F (commit 4ebe94c) and S18E (e6ec558); the flow now gives the chain heads their delay lines and splits the slow clock leaves before the route |
| `make checks`, `make checks-bad` | the own checks on the final databases (and `check-rail-vias` on both floorplans), and each on its bad input |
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
