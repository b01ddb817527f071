.. =============================================================================
.. probe_admission.rst : probe admission at LK, runs S21, S22 and T23
.. =============================================================================

###################################################################
Probe admission at LK and the runs S21, S22 and T23
###################################################################

1 Probes beside a one-bank atomic stream
========================================

With every far atomic of a slice in bank 0, each bank cycle is an atomic's
read at BK or its write at WB. On 52a0482 a probe that wanted LK while TG
held a request was passed over, and LK admitted nothing else in that cycle
(``p_take`` and the ``p_want`` term of ``r_take`` in ``tracker.sv``). The
probe entered LK a cycle later and reached BK in a cycle without a bank
write, so the bank lost a cycle for every probe. The rule existed because TG
reserves ``lnk_rsp_`` slots for a victim's write-backs in the same cycle in
which LK takes one for a probe or fill.

Commit 4ff5535 changes the admission as follows (Specification, section 3.2):

* TG sees the ``lnk_rsp_`` credit less the slot taken at LK in the same
  cycle, a 3-bit decrement, so a probe or fill is admitted while TG holds a
  request and no slot is reserved twice.
* A probe goes ahead of a woken entry when it would reach BK beside a bank
  write (``lk_meets_write``, from the request in TG and the bank writes in RD
  to DP3), or when it was passed over in the last cycle that LK was open.
  Otherwise it yields once to a new request.

The first change alone gave 2.007 cycles on the one-bank case and 2.031 with
random probes, since a probe admitted at once often reached BK on a read
cycle. The bench's workload run now fails when the worst slice's window,
from the 41st to the 500th atomic, runs more than one cycle over two cycles
an atomic (commit 68e2e54). It fails on c0d5d75 and passes on 4ff5535.

=========================================  ==============  ==============
figure, worst slice (``test=workload``)    c0d5d75         4ff5535
=========================================  ==============  ==============
one bank, probes to the slices in turn     2.015           2.002
one bank, each probe to a random slice     2.026           2.002
banks in turn, probes in turn              1.218           1.283
banks in turn, random probes               1.229           1.444
read and write intervals                   2.0 and 2.0     2.0 and 2.0
hit latency                                8               8
=========================================  ==============  ==============

The two bank-rotating rows come from the same run with the atomic addresses
changed to take banks 0 to 3 in turn, made once on each commit with that
change left uncommitted. In a trace of slice 0 on 4ff5535 the bank reads or writes in
every cycle of the one-bank window; the 0.002 is the one cycle that the
order of reads and writes at the window's ends can add. The sign-off goal
still holds the figure to 2.0, and it is listed in ``signoff/pending``.

The rotating case is slower than before and within its limit. It was traced
on both commits with the bench built as for sign-off and a local plusarg that
sets each atomic's bank to its set modulo four (``+rotate_banks``, not
committed). The loss is stall 2. An atomic in BK waits whenever its bank is
written at WB in the same cycle (``bk_hold`` in ``data_path.sv``), and with
the banks taken in turn a single empty BK cycle leads to such a hold three
cycles later, which leaves another single gap. The stream then settles into
two atomics every three cycles, and only two empty BK cycles side by side
end the pattern. On c0d5d75 every probe left two such cycles, since it was
passed over once and LK then idled for a cycle before admitting it. On
4ff5535 LK never idles. A probe that wants LK in the cycle before a hold
yields, keeps its passed-over flag through the stop, and enters alone when
LK reopens, so its BK cycle falls on the pattern. ``lk_meets_write`` is
true in 70 to 79% of the window's cycles here, since it looks for a write
to any bank, and yields themselves cost no cycle.

=========================================  ==============  ==============
LK in the window, 460 atomics              c0d5d75         4ff5535
=========================================  ==============  ==============
probes (probes in turn, worst slice 4)     34              36
idle LK cycles                             34              0
LK stopped by a hold                       31              94
holds inside the three-cycle pattern       6 of 36         56 of 94
probes that left two gaps side by side     29              2
probes (random probes, worst slice 5)      42              50
LK stopped by a hold                       21              153
holds inside the three-cycle pattern       2 of 24         144 of 153
=========================================  ==============  ==============

With random probes, 144 of the holds and 43 probes lie in one unbroken run
from cycle 1,780 to the end of the window. The one-bank case cannot fall
into the pattern, since no atomic there could use a BK cycle in another
bank: bank 0 is idle in 0 of 919 and 1 of 920 window cycles on 4ff5535. Any
stream whose bank accesses rotate over the banks can settle into it, and
only the workload was run.

2 Run S21: S20 with the repair at global route
==============================================

S20 had been routed without the flow's timing repair at global route, and
its sign-off run read setup -271.0 ps. S21 takes S20's placement and tree
(RTL of 52a0482) and runs the global route with the repair (8 threads, 94
minutes), the clock-leaf splits after it, and six passes of the detailed
router (10 threads, 88 minutes, 26.8 GB at the peak). Its checks were run
with ``signoff run --only slack,clocks,electrical,routing,drc,lvs,ir,power``
on a copy of the slice's configuration that names S21's files.

=====================================  ==========================  ==========================
figure                                 S20                         S21
=====================================  ==========================  ==========================
setup at global route (SS)             -242.9 ps, no repair        -23.7 ps, TNS -0.049 ns
hold at global route (FF)              -67.1 ps                    -69.0 ps
global route overflow                  9                           9
router markers after six passes        44                          113
setup, extracted (SS)                  -271.0 ps, 256 endpoints    -83.6 ps, 67 endpoints
hold, extracted (FF)                   -78.4 ps, 431 endpoints     -58.6 ps, 96 endpoints
slew pins (SS)                         320, worst 0.805 ns         47, worst 0.387 ns
port registers outside the window      19 of 785                   7 of 785
lvs shorts                             5                           9
drc                                    6 M4.S.2                    2 M4.S.1
=====================================  ==========================  ==========================

The repair's own report ended at a worst slack of +1.0 ps for setup and
-15.0 ps for hold. The clock-leaf splits after it moved the global route's
figures to -23.7 ps and -69.0 ps, the latter on the beat-0 holding
register's scan hop, which is still the worst extracted hold (``beat0_hold_q[63]`` to ``beat0_hold_q[59]``
SI). The worst setup path, the atomic unit's ``a3_sum[22]`` to
``out_new[6]``, loses 68 ps to clock skew between two leaves of the tree
(launch at 394 ps, capture at 326 ps) and drives loads of 16 to 17 fF from
AND4x1 and AOI221x1 cells. The router's markers lie at x = 193 to 210 um
along the south edge (y = 1 to 7 um) and at x = 193 to 195 um under the
north edge, beside bank 1's low macro; the lvs shorts and the drc markers
are at the same places. The power and ir checks ran the workload on S21's
netlist, whose RTL is that of 52a0482, and the workload run now fails there
(2.015 cycles), so neither gave a figure.

3 Run S22: the slice on 4ff5535
===============================

S22 is the slice on the RTL of 4ff5535 from synthesis, with the flow of
S21 and ten passes of the detailed router (committed as f188901 while the
run was at placement). Each stage ran once: the tree with 2,518 hold
buffers, the global route with the repair in 31 minutes and no overflow,
and the detailed route in 76 minutes on 10 threads (26.4 GB at the peak),
whose passes left 30,553, 6,345, 5,168, 287, 32, 24, 23, 11, 5 and 5
markers. Its abstract LEF matches S20's, line for line. The whole sign-off
run (``signoff run signoff/l2_slice.toml -j 6 --record``, 32 minutes) ended
**SIGNOFF FAIL** with 20 checks passing.

=====================================  ==========================  ==========================
figure                                 S21                         S22
=====================================  ==========================  ==========================
setup at global route (SS)             -23.7 ps                    -4.5 ps
hold at global route (FF)              -69.0 ps                    -38.9 ps
router markers                         113 after six passes        5 after ten
setup, extracted (SS)                  -83.6 ps, 67 endpoints      -55.6 ps, 23 endpoints
hold, extracted (FF)                   -58.6 ps, 96 endpoints      -45.8 ps, 121 endpoints
slew pins (SS)                         47                          14, worst 0.469 ns
port registers outside the window      7 of 785                    1 of 785
lvs shorts                             9                           1
drc                                    2 M4.S.1                    passes
static IR drop, VDD                    not run                     0.446% (limit 0.4%)
power at the peak workload (TT)        not run                     68.66 mW
=====================================  ==========================  ==========================

The checks that fail are ir and drc. The drc check passes its deck and
fails only on the pending row of S20's markers, which matched nothing and
was removed. The worst drop, 3.12 mV on VDD, is at a clock-leaf split
buffer (``clock_split_7``) at x = 249.5 um, y = 35.4 um, just outside the
operand register file's macro halo; S20's worst was 2.78 mV. The worst
setup path runs from the link input's ``head_q`` to the response output's
``rsp_data[68]``, and the worst hold paths are scan hops between the
message builder's slot registers. The remaining router markers are an M4
short and a V3 cut spacing at x = 206.3 um, y = 4.8 um by the south edge,
where S21's markers were, and three M3 spacings to supply rails.

.. image:: images/l2_slice_route_s22.png

The global route's congestion is shown below: no gcell is over capacity.

.. image:: images/l2_slice_congestion_s22.png

4 Run T23: the top with the grid moved off the slices' edges
============================================================

T22's detailed route left 38 markers where 13 nets dropped from M7 to M6 on
slice 1's top supply straps. The global route's gcells are 0.57 um high from
y = 0, and slice 1's north edge lay 30 nm above a gcell boundary, so a net
to one of its north pins got the via stack's gcell inside the slice. T23
moves the grid's origin up by 0.492 um (``-grid_origin {0 492}``), which
leaves every slice edge at least 108 nm from a boundary. It also takes the
flow changes of f188901 against T22's other misses: 40 ps of setup margin
in the repairs, a fanout limit of 32 in the flow's constraints (one
scan-enable buffer had driven 160 flops), 60% of each capacitance limit,
and a minimum delay of 60 ps from scan_in to the slices' scan-in pins.

Two tries stopped after the tree at the repair's buffer limit and were
changed before the third:

==========================================  ===============================================
try                                         result after the tree
==========================================  ===============================================
hold margin 40 ps everywhere                19,751 hold buffers, limit reached, -76.6 ps
minimum delay 45 ps on every scan-in pin    19,751 hold buffers, limit reached, -93.7 ps
minimum delay 60 ps on the slices' pins     11,683 hold buffers (T22: 2,495), -1.1 ps
==========================================  ===============================================

The third try ran on S20's final views: the tree and its repair in 9
minutes, the global route with the repair in 63 minutes with no overflow
and 1,747 more hold buffers, and the detailed route in 91 minutes on 14
threads (31.4 GB at the peak). Its passes left 20,342, 2,753, 1,531, 32, 2,
2 and 0 markers, so no net reaches the slices' straps. T23's sign-off run,
on S22's views and GDS, has not been made; the top's figures in
``signoff/pending`` are still T22's.
