Power recovery (runs R to Z)
============================

The accelerator carries 64 tiles, so every milliwatt of a tile is 64 mW of
the chip. Release 1.2 drew 16.37 mW in its standard cells at the ``func``
peak (SS, sign-off's power check), beside 11.43 mW of macros. The goal of
this work is at most 14.7 mW in the standard cells (``cell_power_mw =
power_mw - macro_power_mw`` in the locked limits), in a new all-layer layout
of the release 1.2 function, with the testbench locked and the hand-off
interface unchanged. The layout of commit ``505b178``'s files (run Y) draws
14.35 mW, 2.02 mW (12.4%) less than release 1.2. Both configurations judge
that layout, and ``[frozen]`` holds its ports, pins, pin order and outline to
release 1.2's final DEF, which ``make base`` and ``make metal-eco`` rebuild
from the two release commits.

Release 1.2 stays the current release. Its own figures are those of its
record, and this layout is the candidate for the next one, which sets the
next version value. The ID version stays 0x03, because the locked testbench
reads it.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Run
     - Files
     - What ran
   * - R
     - ``07646b9``
     - synthesis priced for power, release 1.2's RTL and clock tree; ``make gds
       THREADS=8``, sign-off's power check alone
   * - S
     - ``a2cabd1``
     - R with the new clock tree; ``make gds THREADS=5``, beside T and U,
       power check alone
   * - T
     - S and a shared accumulator adder (not committed)
     - the same; dropped
   * - U
     - T and power pricing in placement and repair (not committed)
     - the same; dropped
   * - V
     - T and power recovery sizing at global route (not committed)
     - ``make gds THREADS=8``, power check alone; dropped
   * - W
     - T and the column-by-column order (not committed)
     - the same; dropped
   * - X
     - ``a2cabd1`` and the column-by-column order
     - ``make gds THREADS=8``, power check alone
   * - Y
     - ``505b178``
     - X with the held adders of the idle rows; rebuilt from commit
       ``e1d4e0f`` with ``make gds THREADS=8``, its final DEF byte-identical
       (sha256 ``7fe0943db2f1...``), then ``make update-views``, both
       configurations whole with ``--record`` (``-j 14``), ``make
       final-checks``, ``make drc-draws``
   * - Z
     - ``2153d42``
     - ``make signoff THREADS=8`` from a clean checkout with the lock beside
       it

The power check alone is ``signoff run ... --only power`` on a copy of the
configuration that names the run's final DEF and synthesized netlist. Its
figures equal those of a whole run on the same layout, as run Y shows
(14.349 mW in both).

Where the power went
--------------------

``make power-report`` sums sign-off's instance table
(``power/instances.tsv``) of a run by class, by unit and by register group.
The clock network is traced through the netlist from every clock pin back to
the clock ports, and every other cell takes the unit, or the register group,
of the nearest register that its output reaches. The report fails unless its
total equals ``power_mw - macro_power_mw`` within 0.01 mW. On release 1.2's
release check (run Q):

.. list-table:: Release 1.2, standard cells by class (mW)
   :header-rows: 1

   * - class
     - count
     - internal
     - switching
     - leakage
     - total
   * - flip-flops
     - 8,747
     - 4.126
     - 0.762
     - 0.038
     - 4.926
   * - clock gates
     - 156
     - 0.092
     - 0.070
     - 0.002
     - 0.165
   * - clock network
     - 602
     - 1.528
     - 1.370
     - 0.044
     - 2.942
   * - combinational
     - 40,274
     - 3.411
     - 4.809
     - 0.121
     - 8.340
   * - standard cells
     - 49,779
     - 9.157
     - 7.011
     - 0.205
     - 16.373

The four lanes drew 13.66 mW of the 16.37, the clock trunk 0.90 mW and the
link reader 0.70 mW. Leakage is 0.2 mW of the standard cells, so threshold
voltage was no lever. Three causes stood out:

- The clock network drew 2.94 mW in 602 cells. Every clock gate's branch
  had a BUFx24 root, and the leaves were BUFx12 and BUFx12f only.
- Registers that load one cycle in many but were clocked every cycle
  through an enable multiplexer (the lanes' look-ahead exponent, bound,
  running maximum, reference and snapshot reference, the crossbar's bank
  addresses) drew about 0.9 uW a flip-flop, against 0.06 uW behind a closed
  gate.
- The combinational cells that feed the sixteen multipliers' product
  registers (``ac``, ``ad``, ``bc``, ``bd``, low and high) drew 3.86 mW and
  those of the accumulators 1.78 mW. Within a link the sequencer stepped the
  column fastest, so both multiplier operands changed every cycle, and all
  three row adders of a lane switched on every term while only one row took
  the sum.

Changes
-------

Each change was measured on its own at the stage where it acts, then in a
full layout with sign-off's power check. The figures of the full layouts:

.. list-table:: Standard cells at the ``func`` peak (mW) and cost
   :header-rows: 1

   * - run
     - change
     - flip-flops
     - clock gates
     - clock network
     - combinational
     - standard cells
     - placed instances
     - cell area (um2)
     - setup / hold, flow (ps)
   * - Q
     - release 1.2
     - 4.926
     - 0.165
     - 2.942
     - 8.340
     - 16.373
     - 56,084
     - 7,487
     - +26.4 / +14.6 (sign-off)
   * - R
     - synthesis priced for power
     - 4.598
     - 0.216
     - 3.500
     - 8.226
     - 16.540
     - 56,491
     - 7,875
     - +20.8 / +14.9
   * - S
     - clock tree
     - 4.646
     - 0.214
     - 2.325
     - 8.169
     - 15.354
     - 56,038
     - 7,768
     - +21.3 / +15.1
   * - X
     - column-by-column order
     - 4.449
     - 0.227
     - 2.344
     - 7.713
     - 14.732
     - 56,617
     - 7,838
     - +38.1 / +13.4
   * - Y
     - idle rows' adders held
     - 4.461
     - 0.257
     - 2.290
     - 7.340
     - 14.349
     - 56,075
     - 7,850
     - +18.5 / +14.0

Cell area is the layout's design area less the macros' 18,258 um2, taps
included; setup and hold are the final stage's own (``func`` SS and the
scan inputs at FF), which sign-off's figures for run Y replace below.

Synthesis priced for power (run R, ``tools: price power ...``). Synthesis now
reads the ports' activity in the workload test, dumped by the simulator from
the RTL and the locked bench, and runs with a weight of 1 on power. It turned
the enables of 369 register bits into 42 clock gates with ``scan_en`` on
their test pins, and its own estimate fell from 15.10 to 14.66 mW. In the
layout the flip-flops fell by 0.33 mW, but the clock network rose by 0.56 mW,
because each new gate's branch took a BUFx24 root like the others. The
equivalence proof, the scan chain check and the chain simulation pass with
the new gates.

Clock tree (run S, commit ``a2cabd1``). The tree now picks BUFx4, BUFx6f,
BUFx8 and BUFx12f, with BUFx12f roots, and fills clusters of up to 64 sinks
within 100 um. Judged at the tree stage by the router's power on the
workload's activity (placement parasitics, whole test, on one placement),
against the old tree:

.. list-table::
   :header-rows: 1

   * - tree
     - ``clk`` tree buffers
     - clock (mW)
     - combinational (mW)
     - largest slew at a register, SS
     - hold buffers (um2)
   * - BUFx12 and BUFx12f, BUFx24 roots (old)
     - 650
     - 2.40
     - 5.72
     - 42.4 ps
     - 158
   * - the same with BUFx12f roots
     - 551
     - 1.93
     - 5.66
     - 45.1 ps
     - 157
   * - BUFx6f to BUFx16f, BUFx16f roots, clusters of 64 in 80 um
     - 598
     - 1.74
     - 5.60
     - 51.2 ps
     - 71
   * - BUFx4 to BUFx12f, BUFx12f roots, clusters of 64 in 100 um (taken)
     - 552
     - 1.59
     - 5.61
     - 61.2 ps
     - 69

RVT buffers of the same sizes came 60 ps later (357 to 388 ps of
insertion) for 8% less internal energy a buffer, and were left. In the full
layout the clock network and gates fell from 3.72 to 2.54 mW and the
standard cells from 16.54 to 15.35 mW. The slew at the registers stays
within sign-off's clock limit (36.2 ps at TT in run Y, whose clocks check
passes).

Column-by-column order (run X, commit ``864ae55``). The sequencer steps the
row of a link fastest, so each vector component meets the three rows of its
column in consecutive cycles and the multipliers' vector operand changes once
in three cycles. The vector read at (0,0), the look-ahead at (1,1) and the
last add at (2,2) keep their slots in the nine-cycle link period, and each
row still adds its terms in the same order, so every result is the same in
the same cycle. Against run S, the multiplier cones fell from 3.73 to 3.47
mW and the flip-flops by 0.20 mW, since the operand registers now change once
in three cycles, and the standard cells by 0.62 mW, for 579 more placed
instances and 70 um2.

Idle rows' adders held (run Y, commit ``505b178``). The term reaches a row's
adder only in that row's cycle and is 0 in the other two, so the two idle
adders hold still. The accumulators' cones fell from 1.83 to 1.51 mW and
the standard cells by 0.38 mW, for 173 more cells in synthesis and 76 um2 of
synthesized area, with fewer placed instances after repair (56,075).

Tried and dropped
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Change
     - Standard cells
     - Why dropped
   * - One adder shared by the three rows, on the row that ``c_enable``
       selects (run T; with the column order, run W)
     - 14.885 mW (T), 13.974 mW (W)
     - 0.47 mW below S and 0.76 mW below X, but the shared adder removed
       some 3,300 cells, and the layouts have 52,502 and 51,638 placed
       instances, below the specification's 56,000 within 5% (section
       Size). The count was no reason to keep redundant logic, and
       release 1.3 takes the change on its measured power, timing and
       utilization (record "Release 1.3").
   * - The router's own pricing of the workload's power in placement and
       repair, fed with the dump of the workload's ports, in the place,
       tree, route and ECO stages (tools page; run U)
     - 15.581 mW
     - 0.70 mW above T: the clock network drew 0.32 mW and the
       combinational cells 0.35 mW more. The cause was not traced further.
   * - Power recovery sizing at global route (``repair_timing
       -recover_power 100`` with 40 ps of setup kept; run V)
     - 14.885 mW
     - No change from T (14.885 mW in both). It swapped 1,831 cells to a
       slower threshold voltage and downsized 97, which leakage of 0.2 mW
       cannot show; the hold repair after it reported 1,559 buffers at
       that stage, and the final layout has 191 more placed instances than
       T.
   * - Synthesis weight of 4 on power
     - not laid out
     - 0.05 mW less in synthesis's own estimate for 1,600 more cells.

Timing
------

Sign-off's tables (``timing/func/SS/sta.tsv``, ``FF/sta.tsv``) give the slack
of every endpoint, and ``make slack-report`` counts them. ``func`` setup at
SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run Q)
     - Run Y
   * - timed endpoints
     - 19,208
     - 19,286
   * - setup slack under 50 ps
     - 57
     - 31
   * - setup slack under 100 ps
     - 487
     - 259
   * - worst setup, SS
     - +26.4 ps, ``g_lane[3].u_lane.operand_im[0]`` to ``bd_low[18]``
     - +28.6 ps, ``u_link_reader.g_lane[0].element[3]`` to
       ``g_lane[0].u_lane.ac_low[23]``
   * - worst hold, FF
     - +14.6 ps, ``g_lane[3].u_lane.snap_sum[208]`` to
       ``g_lane[2].u_lane.snap_sum[203]`` (scan input)
     - +9.6 ps, ``fill_data[102]`` to ``u_fill.in_data[102]``

No setup margin was given away: fewer endpoints lie near the limit than in
release 1.2, and the worst paths are still the multipliers' (run Y, ``make
slack-report``)::

    28.6        u_link_reader.g_lane[0].element[3]$_DFF_P_/QN   g_lane[0].u_lane.ac_low[23]$_DFF_P_/D
    30.4        u_link_reader.g_lane[0].element[3]$_DFF_P_/QN   g_lane[0].u_lane.ac_low[18]$_DFF_P_/D
    31.0        g_lane[0].u_lane.operand_re[0]$_DFF_P_/QN       g_lane[0].u_lane.ad_low[23]$_DFF_P_/D
    32.0        u_link_reader.g_lane[2].element[26]$_DFF_P_/QN  g_lane[2].u_lane.ad_high[22]$_DFF_P_/D
    33.1        u_link_reader.g_lane[3].element[19]$_DFF_P_/QN  g_lane[3].u_lane.bd_low[23]$_DFF_P_/D

The worst hold path moved from a scan input to the fill port's data input,
whose budget allows 0 ps of outside delay at FF. It meets the limit by 9.6
ps, 5 ps less than release 1.2's worst.

Final layout
------------

Run Y against release 1.2 (sign-off's power check, ``make power-report``):

.. list-table:: Standard cells by class (mW)
   :header-rows: 1

   * - class
     - release 1.2
     - run Y
     - change
   * - flip-flops
     - 4.926
     - 4.461
     - -0.465
   * - clock gates
     - 0.165
     - 0.257
     - +0.092
   * - clock network
     - 2.942
     - 2.290
     - -0.652
   * - combinational
     - 8.340
     - 7.340
     - -1.000
   * - standard cells
     - 16.373
     - 14.349
     - -2.024
   * - leakage, in the above
     - 0.205
     - 0.199
     - -0.006

.. list-table:: Standard cells by unit (mW)
   :header-rows: 1

   * - unit
     - release 1.2
     - run Y
   * - four lanes
     - 13.661
     - 11.954
   * - clock trunk
     - 0.899
     - 0.674
   * - link reader
     - 0.698
     - 0.615
   * - crossbar
     - 0.328
     - 0.129
   * - output stage
     - 0.208
     - 0.204
   * - fill unit, sequencer, banks' and buffers' clock entries, the rest
     - 0.579
     - 0.773

The synthesized clock gates stand at the top level of the netlist (named
``clockgate$_N``), so their 0.08 mW falls under the rest. In the lanes the
multiplier cones fell from 3.86 to 3.25 mW and the accumulators' from 1.78 to
1.49 mW. The term, product and partial product registers still draw 1.6 to
1.9 uW a flip-flop, since they load every cycle of the peak.

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Run Y
   * - ``power_mw``, ``func`` peak
     - 27.81 mW
     - 25.77 mW
   * - macros
     - 11.43 mW
     - 11.42 mW
   * - IR drop, ``func``
     - 1.08%
     - 0.93%
   * - sign-off cells (``placed_cells``)
     - 49,779
     - 49,787
   * - cell area (sign-off)
     - 7,580 um2
     - 7,639 um2
   * - clock latency, skew, slew at TT
     - 336 ps, 34 ps, 28.5 ps
     - 316 ps, 43 ps, 36.2 ps
   * - wire length
     - 554,575 um
     - 557,478 um

The macros' figure stays, because no change moves a bank or link buffer
access: the order change keeps every read slot, and the added power of
``[power]`` is unchanged.

Verification
------------

The function at the ports is release 1.2's. ``make port-compare`` runs the
eleven bench tests on the current RTL and on release 1.2's (taken from commit
``685bdb9``) and compares every port's value changes: all eleven are equal,
cycle for cycle (the workload test 38,852 changes, the neighbors test
618,933). The locked testbench passes its eleven runs, and sign-off's
``equiv`` and ``rtl`` checks pass on run Y.

Sign-off's mutant draw leaves three survivors where it left two. The two old
ones need a one-cycle ``rst_n``, which the interface forbids. The new one,
control mutant 109, takes the row term out of ``request_first``
(``rtl/site_sequencer.sv``), so that ``v_first`` and ``v_group_start`` stay
high for the two cycles after the real load. With the column order those
extra loads repeat values that still hold, so no test at the ports can catch
it. ``make mutant-probe`` binds a probe into every lane that asserts that
``next_vector`` and ``running_max`` hold still over those two cycles: it
passes in all eleven bench tests (192 to 42,336 cycles a lane) and fails with
the window widened to eight cycles (675 moves in the workload test). The
draw gives 29 of 30 and 18 of 20 caught, against 26 and 14.

Sign-off
--------

Both configurations were run whole on run Y with ``--record`` (``-j 14``),
one after the other, in about 16 minutes each::

    PASS  frozen       4 of 4 items passed, 190 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  power        4 of 4 items passed, 488 s
    SIGNOFF PASS dslash_tile: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS dslash_tile-shift: 31 passed; not applicable: antenna, levels, record

The goals read ``cell_power_mw`` 14.349 (at most 14.7), ``die_area_um2``
57,977 and ``lane_site_cycles`` 1,728, and ``frozen`` finds 0 changes to
the ports, pins, pin order and outline of release 1.2's final DEF. The record
check wrote the new figures to ``runs/signoff.csv``, which this commit
carries. ``shift`` draws 6.88 mW with 0.19% (VDD) and 0.20% (VSS) of drop,
against release 1.2's 7.07 mW and 0.24%. ``make final-checks`` passed: the
floorplan check (53.4% over the L at placement, 54.2% final), the scan check
and chain simulation (24 chains of 355 to 367 flip-flops), the reset
simulation, the targets (56,075 placed instances, SLVT 2.6%, hold buffers
1.50%, shift edges at least 2.43 ns apart), the spare groups (56 groups, the
farthest register 27.6 um away) and the bump sources. ``make route-report``
shows the 572 notch-edge pin markers alone in each of the router's three
reports (detailed route, ECO, final), and no defect.

The drc check draws 124 of the die's 616 windows a run. The draw of run Y's
whole sign-off run (seed 0) and seeds 1 to 5 and 7 on its GDS (``make
drc-draws SEEDS="1 2 3 4 5 7" THREADS=1``, 69 minutes side by side) found no
judged marker. The table is written by ``scripts/drc_draws.py``:

.. table:: drc draws on ``build/flow/final/dslash_tile.gds`` (sha256 57bdd9a05f88138b), 616 windows of 9.782 x 9.622 um, 544 of them holding layout

   ====  =====  ======  =====  ===  ======  =====  =====  =============================
   seed  drawn  layout  empty  new  judged  stock  union  run
   ====  =====  ======  =====  ===  ======  =====  =====  =============================
   0     124    120     4      120  0       89816  120    ``build/signoff/dslash_tile``
   1     124    120     4      50   0       90472  170    ``build/signoff/drc_seed_1``
   2     124    124     0      36   0       91364  206    ``build/signoff/drc_seed_2``
   3     124    121     3      24   0       90809  230    ``build/signoff/drc_seed_3``
   4     124    123     1      14   0       93282  244    ``build/signoff/drc_seed_4``
   5     124    118     6      16   0       87927  260    ``build/signoff/drc_seed_5``
   7     124    124     0      18   0       92686  278    ``build/signoff/drc_seed_7``
   ====  =====  ======  =====  ===  ======  =====  =====  =============================

union: 278 of the 544 windows that hold layout (51.1%), 616 windows on the die, over 7 draws with 0 judged markers

18 windows drawn in all hold nothing of the layout, as in the notch, and are cut as their nearest tap alone

About half of the layout's windows (266 of 544) were drawn by none of the
seven runs here.

Run Z, ``make signoff THREADS=8`` in a clean clone of commit ``2153d42``
with the lock folder beside it, rebuilt release 1.1 (344 s, final DEF equal
to release 1.1's), release 1.2 (76 s, equal to release 1.2's), the layout,
whose final DEF is byte-identical to run Y's (sha256 ``7fe0943db2f1...``),
the views, both configurations and the final checks, in 59 minutes (3,537
s)::

    SIGNOFF PASS dslash_tile: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS dslash_tile-shift: 32 passed; not applicable: antenna, levels
    check_floorplan: pass
    scan check passed
    scan simulation PASS: 24 chains, 8692 flops, longest chain 367
    reset simulation PASS
    check_targets: pass
    route_report: 0 defects, 572 boundary pin markers
    spares: pass
    check_views: PASS

The lock and record checks ran there and passed, and every figure equals run
Y's (``cell_power_mw`` 14.349, setup +28.6 ps, hold +9.6 ps, ``shift``
6.88 mW).

CI (``.ci/run`` with an empty HOME, 8 threads) first failed in a fresh clone
of commit ``2153d42``, at ``make equiv``: the checker left the scan stitch's
copies of the gates that synthesis adds for power without partners, first
at the clock pin of ``g_lane[2].u_lane.g_row[0].re[40]``, and gave no
verdict (the tools page has the message). Commit ``6943404`` has the second equivalence step read every library clock
gate as the enable of its registers (tools page), and CI then passed in a
fresh clone of that commit in 351 s. Sign-off's own ``equiv`` check had
passed on runs Y and Z throughout.

Not checked
-----------

- The power figures rest on the workload test's activity without cell
  delays, so glitches are left out, and on the specification's macro access
  power; the macros' share is an estimate (Power grid and IR drop).
- Mutant 109 is shown unobservable on the eleven bench tests by the probe,
  not proved equivalent for every input.
- The comparison of run-by-run power figures in the tables above rests on
  sign-off's power check alone, which runs its own parasitics and activity;
  the other checks ran only on run Y and run Z.
- The tree variants were judged at the tree stage by the router's power on
  the activity of the whole workload test, not the peak window, on one
  placement of run R's netlist.
- The worst hold slack is 5 ps lower than release 1.2's, on the fill data
  inputs at FF, and still positive.
- The project's own equivalence flow reads clock gates as enables in its
  second step, so a gate copy on a wrong clock would be left to its third
  step and to sign-off; no fault was planted to show that.
