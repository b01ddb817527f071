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
commit 4ff5535 (`doc/spec.rst`, section 7.6). At 53% partition utilization
the outlines are:

| level | width (um) | height (um) | die area (um2) |
|---|---|---|---|
| `l2_slice` | 368.064 | 102.600 | 37,763.37 |
| `nettle_l2` | 487.296 | 975.240 | 475,230.55 |

Commits 52a0482 and 4ff5535 mend three faults of the RTL frozen before at
978455f, each with a test in the bench that fails before the mend
(`runs/rtl_repairs.rst`, `runs/probe_admission.rst`):

- Every port's ready is low from the edge at which the logic behind it
  enters reset: `req_ready`, `lnk_prb_ready` and `lnk_gnt_ready` from the
  third edge after the first that samples `rst_n` low (they were high at
  that edge, and the beats taken there were lost), and `apb_pready` from
  the second `apb_clk` edge after the first that samples `apb_rst_n` low.
- A miss whose victim needs several write-back entries is answered within
  a bound: one waiting miss at a time holds its set and the resources of
  the way it would take (Specification, section 3.3, stall 6). The test's
  read, whose victim needs entries 20 to 23 under a stream of misses each
  taking entry 20, is answered in 421 cycles with WB_ACK after 150 cycles
  and in 145 with WB_ACK after 10 (bench `test=collide_pipe` on be34add);
  on 978455f it was still unanswered at the test's limits of 1,400 and 280
  cycles, with six and seven younger misses answered.
- A probe beside a stream of far atomics to one bank no longer costs the
  bank a cycle (4ff5535). LK admits a probe or fill while TG holds a
  request, TG sees the `lnk_rsp_` credit less the slot taken at LK in the
  same cycle, and a probe goes ahead of a woken entry when it would reach
  BK beside a bank write (Specification, section 3.2). The worst slice's
  interval from the 41st to the 500th atomic is 2.002 cycles with the
  probes to the slices in turn and 2.002 with each probe to a random slice
  (2.015 and 2.026 on 52a0482, where the workload run now fails). In a
  trace of slice 0 the bank reads or writes in every cycle of that window,
  and the 0.002 is one cycle of phase at the window's ends.

The far-atomic figure, 2.002 against the specification's 2.0, and the
four-state reset check, which fails at the first grant, are listed in
`signoff/pending`.

Both levels were laid out again on this RTL from a clean checkout: the
slice as run S20 and the top as run T22, on S20's clock-tree views
(`runs/rtl_repairs.rst`). S20's global route, without the flow's timing
repair, reads setup -242.9 ps and hold -67.1 ps at the slow corner; T22's, with it, setup +0.6 ps and
hold -3.8 ps against the repair's 10 ps margin, with no overflow. T22's
detailed route (seven passes, 92 minutes on 14 threads, 38.8 GB at its
peak) ended with 38 markers, all where 13 signal nets drop from M7 to M6 on
slice 1's top supply straps inside the slice's obstruction (T21: 18 markers,
six nets, at the same straps). S20's detailed route, run after T22's
since the two together do not fit in this machine's memory, ended with 44
markers after six passes, nearly all under the north edge at x = 196 to
209 um. S20's whole sign-off run (`signoff run -j 6 --record`) ended
**SIGNOFF FAIL** with 21 checks passing, ir among them (0.398% against
0.4%), and drc failing on 6 M4.S.2 markers at the router's markers (now in
`signoff/pending`); routing, lvs (5 shorts at the router's markers), slack
(setup -271.0 ps at SS, hold -78.4 ps at FF, from the global route without
repair), clocks (19 of 785 port registers outside the window) and
electrical (320 slew pins at SS) are open. T22 reached GDS on S20's final
slice GDS, with its abstract LEF and timing views for each corner
(`abstract-top`'s steps). Its whole sign-off run (`signoff run -j 6
--record`) left the verdict open with 21 checks passing, ir among them
(1.30% on VDD against 2.0%); routing and lvs (the strap markers), drc
(1,080 M4.W.3 markers at the slices' register-file pins and 20 M4.S.2 at
slice 5's router markers, all from the slice's GDS), slack (setup -39.9 ps
at SS, hold -58.4 ps in shift at FF), clocks (964 of 4,889 port registers
outside the window), electrical (316 slew pins, 11 capacitance pins),
levels and goals are open. The top's figures in the table below that name
T21 or earlier runs were measured on the RTL of 978455f.

The slice was laid out again on 4ff5535 as run S22, with the flow's repair
at global route and ten passes of the detailed router
(`runs/probe_admission.rst`). Its whole sign-off run ended **SIGNOFF
FAIL** with 20 checks passing. ir fails (0.446% on VDD against 0.4%, at a
clock-leaf split buffer beside the operand register file), and drc failed
only on a pending row that no longer matched, now removed. Routing (5
router markers), lvs (1 short), slack (setup -55.6 ps at SS, hold -45.8
ps at FF), clocks (1 of 785 port registers outside the window) and
electrical (14 slew pins) are open. S22's abstract LEF matches S20's line
for line. T23, the top on S20's final views with the global-route grid
moved off the slices' edges, 40 ps of setup margin, a fanout limit of 32
and 60% of each capacitance limit in its repairs, ended its detailed route
with no marker after seven passes, so no net now reaches the slices'
straps.

The build was then made again from an empty folder
(`runs/core_ready_crossing.rst`). The slice repeated S22 stage by stage
(the same hold buffers after the tree, clock-leaf splits and router
markers after each pass) and, as run S23, gets M4 pads on its register
files' supply vias, which the cluster's drc had reported as 1,080 M4.W.3
markers in T22. The top on the slice's tree views (T24) showed a path
that T22's sign-off had not: the link agent's `core_ready`, in the north
region, reaches the APB hold gate's enable in the south region 915 um
away through 28 small buffers, 385.9 ps late after the tree and 457.9 ps
late after the global route's repair. T24 was stopped there. The flow now
gives that net a repeater in every channel, as the link nets have
(`flow/scripts/top_crossing_repeaters.tcl`), and the top is being laid
out again as run T25. S23's whole sign-off run ended **SIGNOFF OPEN**
with 21 checks passing and every figure equal to S22's, drc passing.
T25's global route ended with no overflow; its repair, which now keeps 5
ps of hold margin at the global route, left setup at -13.2 ps and hold at
+4.7 ps on global-route parasitics. Its detailed route ended with no
marker after seven passes, and its GDS, netlist, SPEF, SDC, abstract LEF
and views for each corner were written; its whole sign-off run was
running when this was written, so T22's figures stand
for the top in the table below and in `signoff/pending`. S24, the slice's
post-route ECO on S23 (`make eco-slice`), repaired setup, hold and slew on
estimates and moved the three clock buffers at the worst drop points; its
route was stopped after the first pass to leave the memory to T25's
detailed route, so S23 stands for the slice.

The table below gives each target against its measured result, with the run
that made it. Runs are described in `runs/runs.rst`. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and the locked uncertainty.

| target | limit | measured | run |
|---|---|---|---|
| read-hit latency, west pin to first beat at the east pin | at most 10 cycles | 8 cycles | bench `test=hit_latency` on 52a0482 (`signoff run --only bench`) |
| sector read interval a slice | at most 2.0 cycles | 2.0 | bench `test=stream`, as above |
| sector write interval a slice | at most 2.0 cycles | 2.0 | bench `test=stream`, as above |
| far-atomic interval a slice, peak workload (atomics of a slice in one bank, a probe every other cycle) | at most 2.0 cycles | **2.002** on the worst slice (2.002 with each probe to a random slice; 2.015 and 2.026 on 52a0482) | bench `test=workload` on 4ff5535 (`signoff run --only bench`) |
| answer to a miss whose victim needs write-back entries 20 to 23, under a stream of misses | within 20 turns of being taken, each at most one WB_ACK latency and 50 cycles, plus the `lnk_rsp_` drain (Interface Specification, section 4.3) | 421 cycles with WB_ACK after 150 and 145 after 10, with two misses ahead of it (the test fails it beyond 8 latencies and 200 cycles) | bench `test=collide_pipe`, as above |
| port-register clock spread, slice | within 55.6 ps of the mean | 1 of 785 outside at SS (u_data_path.dp1_mask_q[11] at 595.2 ps against a mean of 514.0 ps), extracted | S22 and S23, `signoff run` |
| clock pins over 55 ps at SS, slice, global route | 60 ps at sign-off (TT) | 257 on 50 leaf nets, worst 212.3 ps; 10 after 50 leaf splits, worst 106.4 ps; clock-pin slew passes at sign-off | S22 |
| setup and hold, slice, at global route | 0 at sign-off | setup -4.5 ps, hold -38.9 ps after the repair and the leaf splits | S22 |
| global route overflow, slice | 0 | 0 | S22 |
| setup, slice, sign-off (SS, extracted) | 0 | -55.6 ps on 23 endpoints, TNS -0.371 ns (S21: -83.6 ps; S20 without repair: -271.0 ps) | S22 and S23, `signoff run` |
| detailed route violations, slice | 0 | 5 after ten passes (S21: 113 after six) | S22 |
| hold, slice, sign-off (SS and FF, extracted) | 0 | -24.2 ps at SS on 25 endpoints, -45.8 ps at FF on 121 (S20: -51.1 and -78.4 ps) | S22 and S23, `signoff run` |
| static IR drop at peak power, slice | 0.4% | **0.446%** (3.12 mV, at a clock-leaf split buffer beside the operand register file; S20: 0.398%) | S22 and S23, `signoff run` |
| slice power at the peak workload (TT) | | 68.66 mW, SRAMs at the specification's estimates (53.24 mW of it) | S22 and S23, `signoff run` |
| setup and hold, top, at global route after repair | 0 at sign-off | setup -13.2 ps (40 ps of margin asked), hold +4.7 ps against the repair's 5 ps margin; 1,591 hold buffers after the tree and 1,533 at global route (T22: setup +0.6 ps, hold -3.8 ps against 10 ps, 2,495 and 184 buffers) | T25 (global-route parasitics) |
| global route overflow, top | 0 | 0 | T23, T25 |
| detailed route violations, top | 0 | 0 after seven passes, with the global-route grid moved off the slices' edges (T22: 38 at slice 1's top M6 supply straps); T25 likewise, in 3 hours 3 minutes on 14 threads, 30.4 GB at its peak | T23, T25 |
| setup and hold, top, extracted after the detailed route | 0 | setup -39.9 ps at SS on 111 endpoints; hold -34.7 ps at FF on 96 (func) and -58.4 ps at FF on 122 (shift); output hold -1.5 ps at FF on 24 ports | T22, `signoff run` |
| static IR drop at peak power, top | 2.0% | 1.30% on VDD (9.11 mV), 1.16% on VSS | T22, `signoff run` |
| top power at the peak workload (TT) | | 575.6 mW, of which 550.6 mW in the eight slices (their timing views, with the SRAMs at the specification's estimates) | T22, `signoff run` |
| static IR drop at 1.25 x peak power | 3% (2.0% top and 0.4% slice at peak) | met by scaling (drop taken as linear in current): top 1.63% on VDD at 1.25 x (T22), slice 0.56% (S22), about 2.2% against 3% | T22, S22 |
| slice cells | 26,000 planned, 52,000 locked | 45,045 synthesized | S22 |
| top cells | 16,000 planned, 32,000 locked | 48,027 synthesized, of which 44,592 logic cells (buffers and ties aside), which the size check holds to 48,000 (1.5 x 32,000): 3,408 under | T22, `signoff run --only size` |
| mutants caught | 26 of 30 and 14 of 20 | top 30 of 30 and 18 of 20, slice configuration 30 of 30 and 19 of 20 | `signoff run --only mutants` on d1c2677 |
| coverage, all runs | 90% of lines and branches | top 99.36% and 99.29%, slice configuration 99.69% and 99.81% | `signoff run --only coverage` on d1c2677 |
| SLVT share | at most 25% of cells | slice 7.2% (final netlist), top 8.0% (synthesized) | S10 (`make check-slvt-share-slice`); T7 |
| scan chain length | at most 250 flops | slice 213 (45 chains, all flush in the shift simulation), top 228 (60 chains) | S10 (`make check-chain-length-slice check-scan-flush-slice`), T7 |

Both levels synthesize well above the plan's estimates: the slice's tracker
alone is about 18,500 cells at 28 request entries, and the top's port
registers need a three-entry queue at every slice output to keep the slice
pins flop to flop. TRACKER_ENTRIES is therefore at the bottom of its accepted
range, 24 (20 request and 4 write-back entries). No function was cut and
nothing was padded. Both levels are within the sign-off size limit of 1.5
times their locked cell counts, which the size check applies to the logic
cells. The read-hit latency is judged by the sign-off command's goal on the
bench's figure; `make latency` measures the link agent's and the counters'
latencies that the specification lists.

## Open items

- Neither level is signed off. The open checks of S22 and T22 (their
  whole sign-off runs) are listed in `signoff/pending`. S23 repeats S22's
  figures in its own whole run, with drc passing.
- T25, the top with the crossing repeaters, is routed with no marker and
  has its GDS and hand-off views; its whole sign-off run was running when
  this was written, and its result is the next step. After its tree the APB hold gate's enable read -14.6 ps and the
  read acknowledge -26.7 ps at SS on placement parasitics (T24: -395.6 and
  -378.6 ps); after the global route's repair the worst setup path is the
  link agent's `out_slice[0]` at -13.2 ps. Why T22's sign-off run did not
  report the `core_ready` path is not known, since T22's database no
  longer exists.
- The slice's post-route ECO (S24) has not been routed to the end. Its
  repair on S23 added 944 cells, 825 of them hold buffers, and its route of
  the 2,175 changed nets left 9,632 markers after the first pass (31
  minutes, 26 GB); S18E's route of its changed nets had stopped at 8,229.
  The route was started again from the repaired database after T25's
  detailed route and was running when this was written.
  Whether the later passes clear them, and what the drop is after the
  three clock buffers' moves, is not known. The top's ECO (`make eco-top`)
  has not been run.
- The register-file pads are checked by `make check-regfile-drc` on the
  slice's GDS cut around each register file (M4.W.3 markers 4 before the
  pads, 0 after); the cluster's own drc on a GDS with the pads has not
  been run.
- The far-atomic rate with a slice's atomics in one bank (bench
  `test=workload`, the peak workload): 2.002 cycles on the worst slice
  against 2.0, from the 41st to the 500th atomic, with a probe every other
  cycle to the slices in turn, and 2.002 with each probe to a random slice.
  The bank reads or writes in every cycle of the window, and the run fails
  only beyond one cycle of phase at the window's ends (Specification,
  section 11). The sign-off goal holds the figure to 2.0 and lists it.
- The probe admission of 4ff5535 slows far atomics spread over the four
  banks: with consecutive atomics of a slice in banks 0 to 3 in turn, the
  worst slice's interval is 1.283 cycles with the probes in turn and 1.444
  with each to a random slice, against 1.218 and 1.229 on c0d5d75 (bench
  `test=workload` with the atomic addresses changed to rotate the bank, run
  once on each commit outside the repository). Both are within the 2.0
  limit. The loss is stall 2: with the banks in turn, a single empty BK
  cycle brings a bank-write hold three cycles later, and the stream settles
  at two atomics every three cycles until two empty cycles come together.
  On c0d5d75 each probe left two, and on 4ff5535 a probe enters alone when
  LK reopens after a hold, on the pattern (`runs/probe_admission.rst`,
  section 1). The one-bank case cannot settle into it.
- The four-state reset check (`scripts/reset_x.py`, run by `make checks`)
  fails at both levels: the epoch flop has no reset (Specification, section
  4.1), so each slice's `lnk_gnt_ready`, `evt_stale_grant` and
  `evt_unexpected` are unknown from its first grant, and in Icarus no
  request completes. The cluster's own pins stay known there. Listed in
  `signoff/pending` under `reset_x`.
- The victim hold (stall 6) leaves three weaknesses. Probes and fills still
  take `lnk_rsp_` slots at LK ahead of the holder, so under `lnk_rsp_`
  back-pressure a holder that needs three slots waited about 480 cycles in
  `test=backpressure`. The hold passes on in tracker entry order, not
  arrival order. A fetch to the held set now waits for the holder as well.
- Mutant survivors on d1c2677: at the top, the upgrade load in
  `msg_builder` (`msg_builder.sv:71`) and the PLRU reset value
  (`tag_pipe.sv:772`); in the slice configuration, the old value
  register's clock-gate enable (`data_path.sv:289`). Two of them change
  nothing at the cluster's pins: the upgrade field is reloaded every
  cycle, but the link merger captures it only with the slice's valid, on
  the edge that loaded it; and the old value register captures on every
  atomic in RD, but is read only when DP1 holds a valid responding atomic,
  which RD held in the cycle before, when the true enable was also high.
  The PLRU reset value can only show through the late whole-row PLRU write
  when a request reaches LK within two cycles of a fill; no test places
  one there, and the Specification states neither the PLRU's reset row nor
  its encoding. Two survivors of earlier draws now have directed cases:
  the victim hold's release of its write-back entries (`test=collide_pipe`)
  and the probe data select held on after a probe waits in BK
  (`data_path.sv:511`, `test=collide_probe`). The latter catches the
  mutant only while some of its probes meet a bank write in BK, three of
  eight per slice on every seed tried.
- The slice's global route takes the flow's timing repair (S21, S22);
  S20 was built without it and read setup -271.0 ps at sign-off. The
  clock-leaf splits after the repair are not followed by another repair,
  since the repair stopped at once with EST-0104 when it was called there
  (run S19d); in S22 they moved hold at global route from -21.1 ps to
  -38.9 ps, and the worst extracted hold paths are scan hops behind split
  leaves. The post-route ECO (S24, above) takes the slice's setup, hold,
  slew and drop.
- T22 was built on S20's clock-tree views (`SLICE_ABSTRACT=cts`), so that
  its placement, tree and global route ran beside the slice's route; `make`
  builds the top on the slice's final views. Sign-off reads the final
  views.
- The slice's detailed route is held to ten passes and the top's to seven;
  what they leave stands as a miss. The top's route peaked at 38.8 GB in
  T22 (44 GB in T21), so the slice's route cannot run beside it on this
  48 GB machine.
- The slice's abstract gives each M6 supply strap in 10.8 um pieces, so
  that the cluster's drop analysis takes each slice's current at the
  crossings of the top's M7 straps (`flow/scripts/split_supply_pins.py`).
  The pieces share the slice's current equally; the slice's own current
  map is not carried up to the top.
- The top's `scan_en` reaches its far flops through a serial chain of
  buffers that the resizer built; no sign-off mode times `scan_en` (both
  hold it by case analysis), and in the flow the chain ran up to 994 ps
  past its bound on T22's global routes before the repair. A balanced tree
  is still to be built.
- `make signoff` has not been timed in one go. On this machine: the slice
  to its tree 30 minutes (8 threads), its global route with the repair 31
  minutes in S22 (94 in S21), its detailed route 76 minutes (10 threads,
  ten passes), its whole sign-off run 32 minutes (`-j 6`); the top from
  synthesis to its global route
  with repair 2 hours 20 minutes (4 threads, 76 minutes of it the hold
  repair), its detailed route 92 minutes (14 threads, seven passes). The top's whole
  sign-off run took 2 hours 45 minutes in T21 (`-j 6`, drc 156 minutes).
- `.ci/run` took 45.1 minutes on c661363 beside both levels' runs (28.2 on
  dfe22bd), over the 20-minute aim. CI was not timed on an idle machine.
- The top's port-register change (978455f) was checked by the bench,
  coverage and mutants, not by a formal comparison with the gated RTL: a
  Yosys equivalence run proved 34,428 of 55,396 points and its inductive
  step had not ended after 20 minutes.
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
| `make eco-slice` | outside the build: the post-route ECO on the slice's routed database (extraction; repair of slew, capacitance, setup and hold; the cells named in `NETTLE_ECO_DROP_CELLS` moved beside a strap whose vias reach the rails; a route of the changed nets only), then fill, GDS and the hand-off views as `abstract-slice` writes them. Its repair ran on S23 as run S24 (commit 78dd29d); its route was stopped after the first pass, and no S24 result exists. Earlier runs: S17F (commit 4ebe94c, full route) and S18E (e6ec558, route of the changed nets, 8,229 markers after its passes) |
| `make eco-top` | outside the build: the same ECO stage on the top's routed database, with the top's global-route hook, a hold margin of 5 ps and the top's detailed-route arguments and layers, then fill, GDS and the cluster's abstract and views. Not yet run |
| `make checks`, `make checks-bad` | the own checks on the final databases (and `check-rail-vias` on both floorplans, `check-regfile-drc` on the slice GDS), and each on its bad input |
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
