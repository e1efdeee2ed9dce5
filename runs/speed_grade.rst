Speed grade 1.2 GHz (runs AF to AM)
===================================

The 1.2 GHz grade runs the whole ``clk`` domain at 0.833 ns, for HBM3E parts at
9.6 Gb/s, with every other target of the specification unchanged, in release
1.3's outline, pins and pin order. The grade has release 1.3's RTL: no RTL
change was needed, so the RTL freeze of release 1.3 stands and the latencies
at the ports are release 1.3's. What changed is the constraints and the
bench's clock (0.833 ns), the macro power at 1.2 GHz, and synthesis' effort
and price on power. Release 1.3 stays the current release; ``make
release-1.3`` rebuilds it from its own commit for the ``frozen`` check.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Run
     - Commit
     - What ran
   * - AF
     - ``bbd3faa``
     - Trial: release 1.3's RTL and flow with ``clk`` at 0.833 ns, ``make
       gds THREADS=8``, sign-off's timing and power checks (with the macro
       power of ``5c7601a``)
   * - AG
     - ``5c7601a``
     - AF with power recovery (``repair_timing -recover_power 100``) after
       setup repair on the global routes, to ``make gds``. The repair took
       its own change back, since it saved no area, and the layout differed
       from AF's by a few hold buffers (46,135 cells against 46,130); not
       judged further
   * - AH
     - ``5c7601a``
     - AF with the layout priced for power: slack beyond the target given to
       area and power in placement and repair, and the workload's dump as
       the power test of every layout stage. ``make gds THREADS=8``, timing
       and power checks
   * - AI
     - ``3f4a7ee``
     - Synthesis at high effort with 1% of power worth 10% of area (AF:
       medium effort, worth 1%), ``make gds THREADS=8``, power check
   * - AJ
     - ``3f4a7ee``
     - Synthesis at high effort with 1% of power worth 30% of area, ``make
       gds THREADS=6``, power check, then the slack, electrical and clocks
       checks
   * - AK
     - ``3f4a7ee``
     - Synthesis at high effort with 1% of power worth 100% of area, ``make
       gds THREADS=8``, power check
   * - AL
     - ``e04488b``
     - AJ's setting committed, ``make gds THREADS=8`` (final DEF
       byte-identical to AJ's at 6 threads, sha256 ``9d16c4834e6a...``),
       ``make update-views``, both configurations whole with ``--record``
       (``-j 14``), ``make final-checks``, the drc check with seeds 1 to 12
   * - AM
     - ``31dc727``
     - ``make signoff THREADS=8`` from a clean clone with the lock beside it

AI, AJ and AK changed one line of the synthesis script in a scratch tree;
AJ's line is commit ``e04488b``. AG and AH changed flow scripts in a scratch
tree and were dropped.

Power basis at 1.2 GHz
----------------------

The bench runs ``clk`` at 0.833 ns in every run: sign-off adds the first
clock's period from ``design.json``, and the project's own simulations (the
activity dump that prices synthesis, the port comparison, the mutant probe)
take it from there too (``BENCH_PERIOD_NS``). The simulator's 1 ps step rounds
the half period, so the bench's clock is 0.834 ns, within the 1% that sign-off
allows.

``make macro-power`` counts each macro's gated clock edges in the power
window of the workload and shift runs, and derives the power that the
sign-off configurations add to the Liberty's, with the specification's energy
per access (6 pJ for a 256x128, 3 pJ for a 256x64) and the idle power scaled
to the clock (0.24 mW). At 1.2 GHz::

    window 3301 to 9787 ns, 7777 clk cycles, 0.8340 ns each (1.199 GHz; 0.833 ns asked)
    fakeram_256x128: 12 macros, access rate 0.073 to 0.075, mean a = 0.0741
      required 0.240 + (7.194 - 0.240) a = 0.755 mW; Liberty 0.13 + 3.225 a = 0.369 mW; added 0.386 mW
    fakeram_256x64: 2 macros, access rate 0.582 to 0.583, mean a = 0.5828
      required 0.240 + (3.597 - 0.240) a = 2.196 mW; Liberty 0.13 + 3.225 a = 2.010 mW; added 0.187 mW
    shift: window 3341 to 6341 ns, clk stopped and no macro clocked; idle power at 0.833 ns (1.200 GHz)
      added 0.110 mW to each macro

``signoff/dslash_tile.toml`` adds 0.39 and 0.19 mW, and
``signoff/dslash_tile-shift.toml`` 0.11 mW to each macro (release 1.3: 0.30,
0.13 and 0.07). The script fails on a log whose window or clock does not fit
its dump (seen on the workload log given with the shift dump).

Trial at 0.833 ns (run AF)
--------------------------

Release 1.3's RTL and flow with the constraints at 0.833 ns. Synthesis
estimated the clock met with 6 ps to spare (release 1.3 at 1.0 ns: 1 ps).
After the clock tree the flow's timing missed setup at SS by 10.2 ps at 6
endpoints (TNS -38.6 ps), with 15.6% SLVT; the repair on global routes and
the ECO stage met it. Sign-off's timing and power checks on the routed
layout:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - AF
     - Release 1.3 (AC)
     - AC scaled to 1.2 GHz
   * - Worst setup slack, SS
     - +33.3 ps
     - +42.4 ps at 1.0 ns
     -
   * - Worst hold slack, FF
     - +13.8 ps
     - +14.4 ps
     -
   * - Setup endpoints under 50 / 100 ps
     - 39 / 377
     - 3 / 215
     -
   * - SLVT share of the cells
     - 11.3%
     - 3.8%
     -
   * - Standard cells at the ``func`` peak
     - 18.250 mW
     - 14.279 mW
     - 17.09 mW
   * - Flip-flops
     - 5.494 mW
     - 4.542 mW
     - 5.44 mW
   * - Clock network and gates
     - 2.849 mW
     - 2.432 mW
     - 2.91 mW
   * - Combinational cells
     - 9.907 mW
     - 7.306 mW
     - 8.74 mW
   * - Leakage of the standard cells (TT)
     - 0.375 mW
     - 0.208 mW
     - 0.208 mW

"Scaled" multiplies the dynamic power by 1.2 and keeps the leakage.

Setup endpoints by unit at SS (``make slack-report`` on AF; no endpoint is
under 0 ps):

.. code-block:: text

    unit                   endpoints  under 0 ps  under 50 ps  under 100 ps
    lanes                  10,369     0           39           350
    u_output               3,771      0           0            9
    macros                 1,528      0           0            0
    u_fill                 1,076      0           0            9
    u_seq                  763        0           0            0
    u_link_reader          650        0           0            3
    u_xbar                 418        0           0            0
    u_cfg_sync             223        0           0            0
    ports                  152        0           0            0
    u_apb                  135        0           0            0
    u_agu                  122        0           0            2
    synthesis clock gates  42         0           0            4
    u_rst_sync_clk         8          0           0            0
    u_rst_sync_pclk        8          0           0            0
    other                  2          0           0            0

Every path class met at 0.833 ns with sizing and threshold voltage alone (make
slack-report on AF):

.. code-block:: text

    class                   endpoints  slack (ps)  startpoint                                      endpoint
    bank read               17         198.6       u_bank5.u_macro/rd_out[59]                      g_lane[3].u_lane.next_vector[59]$_DFF_P_/D
    link element fanout     494        34.8        u_link_reader.g_lane[2].element[2]$_DFF_P_/QN   g_lane[2].u_lane.bc_low[22]$_DFF_P_/D
    multipliers             274        39.4        g_lane[3].u_lane.operand_re[2]$_DFF_P_/QN       g_lane[3].u_lane.ac_low[21]$_DFF_P_/D
    output renormalization  911        86.0        u_output.c_quotient[2][6]$_DFF_P_/QN            u_output.d_entry[30]$_DFF_P_/D
    fill port               145        97.0        fill_data[106]                                  u_fill.in_data[106]$_DFF_P_/D
    result port             131        61.2        res_ready                                       u_output.u_result_gate.u_icg/ENA
    pclk to clk crossing    38         573.4       u_cfg_sync.snapshot_pclk[9]$_DFF_P_/QN          u_cfg_sync.cfg_geometry[9]$_DFF_P_/D
    clk to pclk crossing    21         581.1       u_cfg_sync.status_hold_clk[0]$_DFF_P_/QN        u_cfg_sync.status_idle$_DFF_P_/D
    other                   17,236     33.3        g_lane[1].u_lane.m2_conj$_DFF_P_/QN             g_lane[1].u_lane.n_product_re[32]$_DFF_P_/D

The endpoint tables give each endpoint's worst path alone. No endpoint's
worst path starts in the accumulate loop or at a link macro, so those two
classes have no row: the accumulators' worst paths start at the row select
``c_enable`` (37.1 ps, the fourth worst path). The "other" row's worst is the
complex sum of stage M2. Of the 377 endpoints under 100 ps, 350 are in the
lanes.

What missed is power: 18.25 mW against the goal of 17.6 mW, 1.16 mW above
release 1.3 scaled to 1.2 GHz. Flip-flops and the clock network scale as
expected; the combinational cells drew 1.17 mW more than scaled, 0.92 mW of it
internal power. By the register group they feed, the multipliers' cones
(the eight partial-product registers of stage M1) drew 4.93 mW against 4.08
scaled (+0.86 mW, 15% more cells), the complex sum 1.04 against 0.89, the
accumulators 1.72 against 1.67 and the alignment 1.13 against 1.08. The
timing-driven repair had turned 3,500 more cells to SLVT and 250 more
flip-flops to LVT, and synthesis had mapped the multipliers for speed.

Decision by class
-----------------

Every class closes at 0.833 ns with sizing and threshold voltage: at the
clock tree the flow's timing missed by 10.2 ps at 6 endpoints, the repair on
the global routes met it, and at sign-off the multipliers and the link
element's fanout kept about 35 ps, the bank read 199 ps and the ports 61 ps
and more. No class needs a
pipeline stage, a move of macros or regions, or a multicycle path. A
pipeline stage in the lanes or at a port would also move the result transfers
by a cycle or more, and a planted one-cycle delay of the result port changed the STATUS words that
the locked bench's ``reset_pclk`` test reads over APB (``make port-compare``
with a planted delay: 11 of 12 tests passed with the shift reported, and
``reset_pclk`` failed on ``apb_prdata``). So the closure work went to the
power of the multipliers' cones, where the trial lost it.

Attempts on the power:

.. list-table::
   :header-rows: 1
   :widths: 8 42 14 12 12 12

   * - Run
     - Change against AF
     - Cells (mW)
     - Setup SS (ps)
     - Hold FF (ps)
     - SLVT
   * - AF
     - none
     - 18.250
     - +33.3
     - +13.8
     - 11.3%
   * - AG
     - power recovery on global routes
     - not judged
     -
     -
     -
   * - AH
     - layout priced for power, slack given to power
     - 18.449
     - +23.3
     - +14.1
     - 6.6%
   * - AI
     - synthesis at high effort, power worth 10x area
     - 17.376
     - +22.2 (flow)
     - +10.9 (flow)
     - 4.1%
   * - AJ
     - synthesis at high effort, power worth 30x area
     - 17.114
     - +20.5
     - +11.1
     - 1.9%
   * - AK
     - synthesis at high effort, power worth 100x area
     - 17.141
     - +7.8 (flow)
     - +13.7 (flow)
     - 1.7%

AG: the repair judged its recovery by area and took it back. AH: the cells
drew 0.2 mW more than AF, with fewer SLVT cells but more cells in all
(46,991), so it was dropped, as run U of the record "Power recovery" had
dropped the same pricing at 1.0 GHz. The layout's power pricing reads at most 2,048
cycles of a dump, and the workload's first 2,048 cycles are its loading phase
rather than the power window; that is the likely reason, not traced further. AI to AK: synthesis at high effort builds the multipliers
with fewer fast cells, and a higher price on power trades area for switching.
At 30 the layout needed 1.9% SLVT, the combinational cells drew 8.80 mW
(internal 3.67 mW against AF's 4.65) and the standard cells 17.11 mW, 0.49 mW
under the goal. At 100 the power was the same within the rebuild spread
(0.03 mW, against about 0.2 mW between rebuilds of one function, record
"Release 1.3", run AA), with 1,700 more cells and 8 ps less setup margin at
the flow's reading, so 30 was taken (commit ``e04488b``).

Final layout (run AL)
---------------------

Run AL is AJ's layout: the same synthesis, and the same final DEF at 8
threads as at 6. Both configurations signed off whole, one after the other,
with ``--record`` (``-j 14``)::

    PASS  frozen       4 of 4 items passed, 194 s
    PASS  slack        51 of 51 items passed, 345 s
    PASS  power        4 of 4 items passed, 416 s
    PASS  ir           2 of 2 items passed, 779 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... power_mw=30.898 period_ns=0.833 setup_slack_ns=0.020517 hold_slack_ns=0.011147 ... max_delays_ns=0.833 lane_site_cycles=1728 cell_power_mw=17.114
    SIGNOFF PASS dslash_tile: 31 passed; not applicable: antenna, levels, record
    figures: ... power_mw=7.2666 period_ns=0.833 ... cell_power_mw=3.9121
    SIGNOFF PASS dslash_tile-shift: 31 passed; not applicable: antenna, levels, record

``goals``: ``cell_power_mw`` 17.114 (at most 17.6), ``lane_site_cycles``
1728, die area 57,977 um2. ``frozen`` against release 1.3's rebuilt final
DEF (``make release-1.3``, 485 s, sha256 ``2a112922132f...`` equal): 0
changes of ports, pins, pin order and outline. The views' LEF and pin list
are release 1.3's byte for byte. ``make final-checks`` passed: floorplan
(53.59% over the L), scan chains (24, 354 to 367, synchronizers as
synthesized), scan and reset simulations, targets (54,108 placed instances,
1.9% SLVT, hold buffers 1.75%, shift edges at least 2,436 ps at SS and 2,461
ps at FF), the router's reports (0 defects, the 572 notch-edge pin markers
alone in each of the three reports), spares (53 groups, 901 cells,
farthest register 29.6 um) and the bumps.

Rebuild from a clean checkout (run AM)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=8`` in a clean clone of commit ``31dc727`` with the
lock beside it rebuilt release 1.3 (``make release-1.3``, 566 s, final DEF
equal to ``2a112922132f...``) and the grade's layout, byte for byte (final
DEF sha256 ``9d16c4834e6a...``), built the views, ran both configurations
whole and the final checks, and ended with exit 0 in 70 minutes::

    release-1.3: final DEF equal to release 1.3's (sha256 2a112922132f9da25ee4a50c63b5474162ba591aef22a6f0297dc013e285a066)
    SIGNOFF PASS dslash_tile: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS dslash_tile-shift: 32 passed; not applicable: antenna, levels

With the record of run AL committed, the ``record`` check applied and passed
in both. Every figure of both reports equals run AL's but the simulators' run
times. Later commits change documents and comments alone; a comment in the
synthesis script (``d52b425``) reran synthesis, which gave the same netlist
byte for byte, and no later stage reran.

Slack, before and after (``make slack-report``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Setup at SS, ``func``
     - AC, 1.0 ns
     - AF, 0.833 ns
     - AL, 0.833 ns
   * - Worst slack
     - +42.4 ps
     - +33.3 ps
     - +20.5 ps
   * - Endpoints under 0 / 50 / 100 ps
     - 0 / 3 / 215
     - 0 / 39 / 377
     - 0 / 312 / 1,417
   * - Of those under 100 ps, in the lanes
     - 212
     - 350
     - 1,346
   * - Worst hold at FF
     - +14.4 ps
     - +13.8 ps
     - +11.1 ps

The power price spends the slack that the trial left: the number of
endpoints within 100 ps rose fourfold while the worst slack stayed at +20 ps
and SLVT fell from 11.3% to 1.9%. Worst path of each class in run AL:

.. code-block:: text

    class                   endpoints  slack (ps)  startpoint                                      endpoint
    bank read               15         154.6       u_bank11.u_macro/rd_out[100]                    g_lane[3].u_lane.next_vector[100]$_DFF_P_/D
    link element fanout     512        25.9        u_link_reader.g_lane[3].element[11]$_DFF_P_/QN  g_lane[3].u_lane.ac_high[18]$_DFF_P_/D
    multipliers             256        26.6        g_lane[0].u_lane.operand_im[0]$_DFF_P_/QN       g_lane[0].u_lane.bd_low[15]$_DFF_P_/D
    output renormalization  910        43.4        u_output.a_sum[0][47]$_DFF_P_/QN                u_output.b_shift[3]$_DFF_P_/D
    fill port               144        72.5        fill_valid                                      u_fill.fill_ready$_DFF_P_/D
    result port             131        53.5        res_ready                                       u_output.fifo_count[2]$_DFFE_PP_/D
    pclk to clk crossing    41         508.7       u_cfg_sync.snapshot_pclk[4]$_DFF_P_/QN          u_cfg_sync.cfg_geometry[4]$_DFF_P_/D
    clk to pclk crossing    23         572.0       u_cfg_sync.status_hold_clk[0]$_DFF_P_/QN        u_cfg_sync.status_idle$_DFF_P_/D
    other                   17,239     20.5        g_lane[2].u_lane.m2_conj$_DFF_P_/QN             g_lane[2].u_lane.n_product_im[27]$_DFF_P_/D

The worst path is the complex sum of stage M2 from the conjugate flag, then
the link element's fanout and the multipliers at 26 ps. The crossings keep
over 500 ps of their 833 ps bound.

Power by class and unit (``make power-report``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - mW at the ``func`` peak
     - AC scaled to 1.2 GHz
     - AF
     - AL
   * - Flip-flops
     - 5.44
     - 5.494
     - 5.419
   * - Clock network and gates
     - 2.91
     - 2.849
     - 2.901
   * - Combinational cells
     - 8.74
     - 9.907
     - 8.795
   * - Standard cells
     - 17.09
     - 18.250
     - 17.114
   * - Of them leakage (TT)
     - 0.21
     - 0.375
     - 0.185
   * - Lanes (4)
     - 14.38
     - 15.460
     - 14.325
   * - Link reader
     - 0.74
     - 0.784
     - 0.812
   * - Output stage
     - 0.27
     - 0.311
     - 0.245
   * - Clock trunk
     - 0.84
     - 0.829
     - 0.823
   * - Macros (Liberty and added)
     - 11.42 at 1.0 GHz
     - 13.792
     - 13.784

The units' rows of AC are scaled by 1.2 whole (their leakage is small). AL
lies 0.02 mW above release 1.3 scaled, within the rebuild spread of about
0.2 mW, so the grade keeps release 1.3's energy a site. The shift
configuration drew 7.27 mW, 3.91 mW of it in the standard cells (release 1.3:
6.68 mW and 3.88 mW); the rise is the macros' idle power at 1.2 GHz.

IR drop at the new peaks: 0.89% VDD and 1.07% VSS in ``func`` at 30.9 mW
(release 1.3: 0.85% and 0.97% at 25.7 mW), 0.21% and 0.21% in ``shift``
(maps in the Integration notes, section Power, drawn from run AL).

Ports and function
------------------

The RTL is release 1.3's, so the ports carry release 1.3's transfers. ``make
port-compare`` now compares the ports with release 1.3's RTL interface by
interface, as ordered lists of transfers (fill beats, results, completed APB
transfers, and the values of ``scan_out``), reports each interface's shift in
cycles of its clock, and fails on any difference of count, value or order.
On this tree: 48 of 48 interfaces in 12 tests, shift 0 everywhere (3 minutes
at 2 jobs). Planted, in a scratch tree and not committed: one result word
changed in one test failed it at that transfer (and the bench failed the run
too); a register stage on the result port passed 11 of the 12 tests with a
shift of 1 reported, and failed ``reset_pclk``, whose APB STATUS reads came
one ``pclk`` later and saw the idle bit at another phase. The tests in
``tests/ports`` (39) cover the comparison on small dumps, each failure case
included.

The equivalence proofs hold on the new netlist: ``make equiv`` (three steps,
EQUIVALENT) and ``make equiv-fault`` (the moved register is caught), and the
new capture-cycle check, ``make capture-equiv`` and ``make capture-fault``,
both in ``make ci``. The capture check holds ``test_mode`` at 1 and
``scan_en`` at 0 in the RTL and in both netlists, compares the RTL with the
synthesized netlist, and that netlist with a view of the placed netlist in
which each group clock multiplexer's scan-clock input takes the root clock,
so that each register is compared on its functional clock through the
multiplexer's test path, with every clock gate counted as an enable of its
registers, test enable included. It passes on run AL's placed netlist, and
on a copy in which one of the output stage's clock gates takes its test
enable from ``test_mode`` it differs at exactly that gate's three registers
(``u_output.a_sum[0][23]``, ``a_sum[2][22]``, ``a_sum[2][23]``), where the
functional steps and the scan check pass the same netlist. Other faults
tried by hand are on the tools page.

Sign-off's mutants: 29 of 30 and 18 of 20 caught, survivors 3, 101 and 109
as in release 1.3; coverage 99.3% of lines and 99.2% of branches.

DRC
---

Sign-off's drc check judges a draw of 124 of the die's 616 windows in a run.
The whole run AL drew seed 0, and seeds 1 to 12 ran as ``--only drc`` runs of
their own on run AL's GDS (one or two threads each, 30 to 78 minutes each,
side by side), tabulated by ``make drc-table`` (``scripts/drc_draws.py``;
the tables below are its output). Together the thirteen draws judged 345 of
the 544 windows that hold layout, with 0 judged markers in every draw; they
hold 87.5% of the signal and clock wiring and 99.3% of the standard-cell
area. The 199 windows no draw judged hold 69.9 mm of signal wiring (12.9%),
36 mm of it over or beside the macros, 17.6 mm among standard cells, 9.7 mm in
channels and 6.6 mm at the die's and the notch's edges.
The router's own reports hold the 572 notch-edge pin markers alone
(``make route-report``, in ``make final-checks``).

.. table:: drc draws on ``build/flow/final/dslash_tile.gds`` (sha256 20fd43102e3ae7aa), 616 windows of 9.782 x 9.622 um, 544 of them holding layout

   ====  =====  ======  =====  ===  ======  =====  =====  ========  =========  ==========  ===========  =============================
   seed  drawn  layout  empty  new  judged  stock  union  new_wire  new_cells  union_wire  union_cells  run
   ====  =====  ======  =====  ===  ======  =====  =====  ========  =========  ==========  ===========  =============================
   0     124    120     4      120  0       90668  120    48.6      64.1       48.6        64.1         ``build/signoff/dslash_tile``
   1     124    120     4      52   0       92927  172    16.8      21.5       65.4        85.5         ``build/signoff/drc_seed_1``
   2     124    124     0      34   0       93301  206    6.5       6.8        71.9        92.4         ``build/signoff/drc_seed_2``
   3     124    121     3      25   0       91957  231    3.6       2.6        75.6        95.0         ``build/signoff/drc_seed_3``
   4     124    123     1      12   0       95010  243    1.6       1.0        77.2        96.0         ``build/signoff/drc_seed_4``
   5     124    118     6      16   0       89555  259    1.8       1.0        79.0        97.0         ``build/signoff/drc_seed_5``
   6     124    122     2      13   0       93486  272    1.4       0.3        80.5        97.4         ``build/signoff/drc_seed_6``
   7     124    124     0      15   0       94004  287    1.9       0.5        82.4        97.9         ``build/signoff/drc_seed_7``
   8     124    123     1      13   0       93205  300    1.2       0.0        83.5        98.0         ``build/signoff/drc_seed_8``
   9     124    122     2      15   0       94453  315    0.9       0.3        84.4        98.3         ``build/signoff/drc_seed_9``
   10    124    123     1      10   0       93808  325    1.2       0.4        85.6        98.7         ``build/signoff/drc_seed_10``
   11    124    122     2      9    0       93505  334    1.0       0.1        86.6        98.9         ``build/signoff/drc_seed_11``
   12    124    121     3      11   0       92773  345    0.9       0.4        87.5        99.3         ``build/signoff/drc_seed_12``
   ====  =====  ======  =====  ===  ======  =====  =====  ========  =========  ==========  ===========  =============================

.. table:: what the windows hold in ``build/flow/final/dslash_tile.def``: 542.8 mm of signal and 21.3 mm of clock wiring, 7342 um2 of standard cells

   =======  =================  =====  =========  ========  ========  =======  =========  =======  ========  ========  ==========  =========
   windows  class              count  signal_mm  signal_%  clock_mm  clock_%  cells_um2  cells_%  fill_um2  taps_um2  macros_um2  supply_mm
   =======  =================  =====  =========  ========  ========  =======  =========  =======  ========  ========  ==========  =========
   judged   all                345    472.9      87.1      20.7      97.0     7289       99.3     12089     148       9567        190.7
   undrawn  macro interior     41     18.0       3.3       0.0       0.2      0          0.0      0         0         3845        7.1
   undrawn  die or notch edge  40     6.6        1.2       0.1       0.4      5          0.1      1214      20        1391        13.4
   undrawn  channel            18     9.7        1.8       0.2       0.7      29         0.4      1606      9         0           14.4
   undrawn  macro edge         45     18.0       3.3       0.3       1.2      11         0.1      355       23        3455        10.4
   undrawn  standard cells     55     17.6       3.2       0.1       0.5      8          0.1      5012      11        0           44.2
   undrawn  all                199    69.9       12.9      0.6       3.0      53         0.7      8187      63        8691        89.5
   layout   all                544    542.8      100.0     21.3      100.0    7342       100.0    20276     211       18258       280.2
   =======  =================  =====  =========  ========  ========  =======  =========  =======  ========  ========  ==========  =========

union: 345 of the 544 windows that hold layout (63.4%), 616 windows on the die, over 13 draws with 0 judged markers

29 windows drawn in all hold nothing of the layout, as in the notch, and are cut as their nearest tap alone

new_wire and union_wire are percent of the signal and clock wire length, new_cells and union_cells percent of the standard-cell area without fill and taps, counted by the part of each wire or cell inside a window

an undrawn window is a macro interior when macros (abutted ones joined) cover it, a die or notch edge when it touches the outline, a channel when its centre lies in a gap under 20 um between macros, a macro edge when it overlaps a macro, and standard cells otherwise, taken in that order

Not checked
-----------

- Sign-off's ``rtl`` check passed, but rests 883 of its 28,084 compare points
  (the partial-product registers of stage M1, whose cones synthesis now
  builds at high effort) on 20,000 random cycles rather than a proof; the
  project's own equivalence proof covers the same netlist in full.
- The drc check judged 345 of the 544 windows that hold layout over 13
  draws; 12.9% of the signal wiring lies in windows that no draw judged
  (section DRC).
- The layout's power pricing of run AH was not traced to its cause.
- The farthest register lies 29.6 um from a spare group, against the limit
  of 30 um (release 1.3: 25.6 um).
- Power excludes glitches and rests on the specification's macro access
  power; the activity is that of the RTL bench at 0.834 ns.
- The spread of a rebuild with no change of function (run AA: about 0.2 mW
  and 5 ps) is kept in mind: AI to AK differ from AF by far more than that,
  and AJ and AK from each other by less.
