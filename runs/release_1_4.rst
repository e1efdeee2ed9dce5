Release 1.4 (runs AN to AQ)
===========================

Release 1.4 is the 1.2 GHz grade (record "Speed grade 1.2 GHz") made a
release: the whole ``clk`` domain at 0.833 ns, release 1.3's RTL, outline,
pins and pin order, and ID version 0x05 (Tile interface, section ID version
field). Its layout is a new all-layer layout built by ``make`` from the
release commit's own files, as the grade's run AL was. Release 1.3 stays
rebuildable as the 1.0 GHz part (``make release-1.3``).

What changed from release 1.3
-----------------------------

- The grade's changes, each in the record "Speed grade 1.2 GHz": the
  constraints and the bench's clock at 0.833 ns with the one-period bounds of
  the crossings, resets and scan inputs, the macro power at 1.2 GHz (``make
  macro-power``), and synthesis at high effort with 1% of power worth 30% of
  area.
- The ID version 0x05, the one RTL change after the freeze
  (``rtl/apb_regs.sv``, commit ``f0df2fd``). The Tile interface asks for the
  next value in every release that changes the layout, and the ID read is the
  only way for software to tell the 1.2 GHz part from the 1.0 GHz part,
  whose ports and timing in cycles are the same. The value is set in the tie
  cells as in release 1.3: each bit keeps a high and a low tie cell, and only
  the cell of the bit's value drives it. The testbench's ID check, the
  reference model and its test follow the value.
- Synthesis builds its operators as the grade's synthesis did (section
  Version change and synthesis below; the tools page).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Run
     - Commit
     - What ran
   * - AN
     - ``f0df2fd``
     - The version change alone on run AL's files, ``make gds THREADS=8``,
       ``make update-views``, both configurations whole with ``--record``
       (``-j 14`` and ``-j 12``), ``make final-checks``: SIGNOFF PASS in
       both, but 55,794 placed instances, over the size target, and 0.47 mW
       more than run AL. Not released
   * - AO
     - ``cfeb699``
     - AN with synthesis following the grade's operator choices, ``make gds
       THREADS=8``, ``make update-views``, both configurations whole with
       ``--record``, ``make final-checks``, ``make slack-report`` and ``make
       power-report``, the drc check with seeds 1 to 12 (``make drc-table``)
   * - AP
     - ``c0a5725``
     - Both configurations with ``--release`` on run AO's layout, one after
       the other (``-j 8``)
   * - AQ
     - ``c0a5725``
     - ``make signoff THREADS=8`` from a clean clone with the lock beside it:
       releases 1.1, 1.2 and 1.3 rebuilt from their commits, run AO's layout
       rebuilt, views, both configurations whole, final checks

Release 1.4 is commit ``c0a5725``. Its files build run AO's layout; the
later commits change documents alone.

Version change and synthesis
----------------------------

Run AN took the version change alone to GDS on run AL's files. Both
configurations gave SIGNOFF PASS, but the layout moved far beyond the
rebuild spread of run AA (about 0.2 mW and 5 ps): 17.588 mW in the standard
cells against run AL's 17.114, and 55,794 placed instances, over the
specification's 53,000 within 5% (at most 55,650), which ``make
final-checks`` failed (``scripts/check_targets.py``).

The move comes from synthesis. Synthesis of the grade's RTL (version 0x04)
with run AN's activity dump gives run AL's netlist byte for byte, and
synthesis of the new RTL with run AL's dump gives run AN's, so the dump, whose
ID reads differ, plays no part. Synthesis writes its netlist at 23 inner
stages (``-stages``). Up to the stage that groups operators, the two builds
differ in the version bit's tie cell, in the order of declarations and the
numbering of nets, and in the order of the two operands of the AND gate that
the bit feeds in the ID read's multiplexer; in the stage before the grouping
that is all, in 10 lines. In the grouping stage the eight
product alignments of the lanes (an arithmetic shift of a 33-bit product by
its 6-bit exponent difference, then a negation, one for each lane's real and
imaginary part) were grouped as one operator in run AL's build and left as
eight in run AN's. From the next stage on, the lanes' arithmetic was built
anew: 42,024 cells after synthesis against 41,238, 1,200 more placed cells in
the lanes, and 0.38 mW more in their combinational cells at sign-off. The
synthesis estimate rated the two netlists alike (17.27 and 17.27 mW, area
24,003 and 24,061 um2), so no figure of synthesis would have flagged it.

Synthesis has a remedy for a small change of the text: ``-like`` builds each
operator as an earlier run's ``report_choices`` file tells. ``make
grade-choices`` rebuilds that file from the grade's commit ``e04488b`` (its
RTL, bench, SRAM models and constraints, with the workload dump of its own
bench), holds the netlist of that build to run AL's (sha256
``c02f3e968dd5...``), and compares the choices with the committed copy. With
them, all 107 operators are built as in run AL's synthesis; the new netlist
has 41,179 cells (run AL 41,238), and its estimate meets the clock with 4 ps
to spare (run AL 6 ps). Run AO is that synthesis taken to GDS. The file
cannot change what the netlist computes; sign-off's ``equiv`` and ``rtl``
checks pass on run AO, and the project's equivalence proof passes in ``make
ci``.

Run AO's layout is still not run AL's. The cells below the operators are
mapped and sized anew, and the layout's timing repair takes other paths:
after the clock tree the two layouts hold 3.1% and 3.7% SLVT cells, but
repair on the global routes left run AO at 5.6% and run AL at 1.9%, with 2,643
SLVT cells against 901. Of the 0.45 mW that run AO draws above run AL, 0.43
mW lies in the combinational cells (0.07 mW of it leakage), in the cones of
the lanes' multipliers (4 to 9% above run AL's) and of the complex term's
adders (11 and 22%), while the cones of the accumulators and the product
alignments stay within 2%, and flip-flops, clock gates and the clock network
within 0.03 mW. The spread of a rebuild with no change of function is therefore
about 0.45 mW here, more than run AA's 0.2 mW, and run AL sits at the low
end of the three layouts of this RTL (AL, AN, AO).

Figures
-------

Sign-off figures of the ``func`` configuration unless named; counts from
``make final-checks``; slack from ``make slack-report``; power by class from
``make power-report``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run AL (grade)
     - Run AN
     - Run AO (release 1.4)
   * - Standard cells at the ``func`` peak (at most 17.6 mW)
     - 17.114 mW
     - 17.588 mW
     - 17.563 mW
   * - Of them leakage, combinational cells
     - 0.185, 8.795 mW
     - 0.224, 9.170 mW
     - 0.259, 9.222 mW
   * - Total at the ``func`` peak (macros 13.78 mW)
     - 30.898 mW
     - 31.368 mW
     - 31.345 mW
   * - ``shift`` power, standard cells in it
     - 7.267, 3.912 mW
     - 7.351, 3.996 mW
     - 7.407, 4.053 mW
   * - Worst setup, SS
     - +20.5 ps (complex sum of stage M2)
     - +22.2 ps
     - +4.5 ps (``fill_kind[1]`` to ``u_fill.fill_ready``)
   * - Worst hold, FF (all modes; ``func``)
     - +11.1 ps
     - +14.0 ps
     - +9.2 ps (``capture``); +12.8 ps
   * - Setup endpoints under 50 and 100 ps
     - 312, 1,417
     - not read
     - 97, 971
   * - Synthesized cells (synthesis; sign-off)
     - 41,238; 41,224
     - 42,024; 42,010
     - 41,179; 41,165
   * - Placed instances of the function (53,000 within 5%)
     - 54,108
     - 55,794 (over)
     - 54,909
   * - SLVT share, hold buffer area
     - 1.9%, 1.75%
     - 3.2%, 2.36%
     - 5.6%, 2.43%
   * - Cell area, wire length
     - 7,342.3 um2, 564,186 um
     - 7,456.9 um2, 563,774 um
     - 7,410.0 um2, 567,625 um
   * - Spare groups and cells, farthest register (at most 30 um)
     - 53, 901, 29.6 um
     - 52, 884, 29.3 um
     - 54, 918, 29.4 um
   * - Utilization over the L, scan chains
     - 53.59%, 354 to 367
     - not read
     - 53.73%, 355 to 367
   * - Adjacent shift edges (SS, FF)
     - 2,436, 2,461 ps
     - not read
     - 2,431, 2,447 ps
   * - IR drop ``func`` (VDD, VSS)
     - 0.89%, 1.07%
     - 0.98%, 1.12%
     - 1.05%, 1.13%
   * - Port skew (limit 41.7 ps)
     - 27.4 ps
     - 40.3 ps
     - 24.4 ps
   * - Macro clock lead at SS (final stage)
     - 46.1 ps
     - 48.0 ps
     - 41.0 ps
   * - Mutants caught, coverage of lines and branches
     - 29/30, 18/20; 99.3%, 99.2%
     - 29/30, 18/20; 99.3%, 99.2%
     - 29/30, 18/20 (survivors 3, 101, 109); 99.3%, 99.2%

Each move against run AL, with its cause:

- Standard-cell power +0.45 mW and SLVT 5.6%: the layout's repair on the
  global routes, on a netlist whose gates are built anew (section above).
  The budget of 17.6 mW holds with 0.04 mW to spare.
- Worst setup +4.5 ps: the fill port's ``fill_kind[1]`` to ``fill_ready``
  path, which carries the input's port buffer sized as a hold delay cell
  (``HB1xp67``, 92 ps at SS) and a hold buffer (30 ps), both placed by hold
  repair for the port's zero minimum delay outside; in run AL the fill
  port's worst path kept 72.5 ps. The lanes' worst paths keep 22.6 ps (link
  element fanout) and 29.3 ps (multipliers), and the endpoints within 50 ps
  fell from 312 to 97, with the higher SLVT share.
- Worst hold +9.2 ps, in ``capture`` at FF (``func`` +12.8 ps): hold repair on
  another placement; positive in every mode and corner.
- Placed instances +801, hold buffers +0.68 points: more repair and hold
  buffers on the new placement; the count stays within 5% of 53,000.
- Spares: the spare groups follow the cell area, 54 groups against 53; the
  farthest register lies 29.4 um from a group, under the 30 um limit.
- IR drop in ``func`` rose by 0.16 and 0.06 points with the new placement;
  the worst points are a delay cell on a bank's clock gate (VDD) and a cell
  among the lanes (VSS); 1.13% against 2.4%.

The ID tie cells: all sixteen are placed in run AO's final DEF, between x
50.9 and 55.4 um and y 7.6 and 10.5 um, beside the APB response registers
(``apb_prdata`` at x 53.7 to 54.9 um, y 4.3 to 5.9 um); bit 0 is driven by
its high cell, whose low cell drives a net of its own with no load, so the
next metal-only revision can still set any value by wires alone.

Hand-off interface and views
----------------------------

``frozen`` against release 1.3's final DEF, rebuilt by ``make release-1.3``
(sha256 ``2a112922132f...``): 4 of 4 items passed, 0 changes of ports, pins,
pin order and outline. ``make update-views`` on run AO left the LEF abstract
and the pin list unchanged byte for byte and refreshed the nine timing
models and three SDC views; each model was written in a session that holds
its one corner. The largest difference between a model and the flat timing
is 1.45 ps (``shift`` at SS, ``scan_out[11]``), 0.74 ps in ``func``.

Port comparison
---------------

``make port-compare`` simulates every bench test on release 1.4's RTL with
this tree's bench and on release 1.3's RTL with release 1.3's own bench (its
ID check holds 0x04), and compares the ports transfer by transfer. The one
accepted difference is the version field of an ID read: a read of offset 0
that is not refused, whose ``apb_prdata[15:8]`` is 0x04 in release 1.3 and
0x05 now, with every other bit and field equal; at least one such read must
be seen. Every transfer must also come in release 1.3's cycle (shift 0). On
release 1.4's RTL::

    port-compare PASS: 48 of 48 interfaces in 12 tests carry the release's transfers in order at the ports of dslash_tile
    port-compare: transfers at most 0 cycles from the release's
    port-compare: 48 ID reads differ in the version field alone, 0x04 to 0x05

Planted beside it, with ``PORT_PLANT`` (the patches in ``tests/ports/plants``):

- bit 16 of the ID read low (0x4452 for 0x4453): 0 of 48 interfaces pass;
  the apb interface of every test fails at its first ID read
  (``apb_prdata current 'h44520504, release 'h44530404``), and the bench's
  own ID check fails each run too;
- one wait state on every ID read (``apb_pready`` low for a cycle in its
  access phase): 10 of 48 pass; ``cases`` fails on the shift alone
  (``fill shifted -12 to 0 cycles, at most 0 allowed``), and the other tests
  fail on values, because the bench's stimulus then comes in other cycles.

``tests/ports`` adds nine cases on small dumps to the 39 before: an ID read
whose version field changes passes and is counted, and fails without the
option, with another bit changed beside or within the field, with another
version, at another offset, in a refused read, with no such read at all, and
with a transfer one cycle late under a shift limit of 0.

Release runs
------------

Run AO signed off both configurations whole, one after the other, with
``--record`` (``-j 14`` and ``-j 12``, 14 minutes each)::

    PASS  frozen       4 of 4 items passed, 212 s
    PASS  slack        51 of 51 items passed, 428 s
    PASS  power        4 of 4 items passed, 430 s
    PASS  ir           2 of 2 items passed, 685 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... power_mw=31.345 period_ns=0.833 setup_slack_ns=0.004535 hold_slack_ns=0.009161 ... cell_power_mw=17.563
    SIGNOFF PASS dslash_tile: 31 passed; not applicable: antenna, levels, record
    figures: ... power_mw=7.4071 period_ns=0.833 ... cell_power_mw=4.0531
    SIGNOFF PASS dslash_tile-shift: 31 passed; not applicable: antenna, levels, record

``make final-checks`` on run AO passed: the floorplan (53.73% over the L),
the scan check and chain simulation (24 chains of 355 to 367 flip-flops,
8,692 flops), the reset simulation, the targets (54,909 placed instances,
5.6% SLVT, hold buffers 2.43%, shift edges at least 2,431 ps at SS and
2,447 ps at FF), the router's reports (0 defects, the 572 notch-edge pin
markers alone in each of the three reports), the spare groups (54 groups of
918 cells, farthest register 29.4 um) and the bump sources.

Run AP judged the same layout with ``--release``, which leaves nothing open
and compares the figures with ``runs/signoff.csv`` (``-j 8``, one after the
other, 22 and 24 minutes)::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dslash_tile: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS dslash_tile-shift: 32 passed; not applicable: antenna, levels

Each report gives release true and no check left unrun, and both read the
final DEF with sha256 ``0cfe47d6925b...``.

Rebuild from a clean checkout (run AQ)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=8`` in a clean clone of commit ``c0a5725`` with the
lock beside it rebuilt release 1.1 from its commit (``make base``, 360 s) and
release 1.2 with its commit's metal-only stage (``make metal-eco``, 77 s),
release 1.3 (``make release-1.3``, 538 s), each final DEF equal to its
release's, then release 1.4's layout, byte for byte (final DEF sha256
``0cfe47d6925b...``), built the views, ran both configurations whole and the
final checks, and ended with exit 0 in 72 minutes (4,323 s)::

    base: final DEF equal to release 1.1's (sha256 fed5b6c25ff5c0e0e936903a8f28f9c3ee23514d072645b929d0ebd30f68db8d)
    metal-eco: final DEF equal to release 1.2's (sha256 caf9d558217358b2352d97cf59089cfb9f418bd7dcbf4ac26e0a5d39690d2fa0)
    release-1.3: final DEF equal to release 1.3's (sha256 2a112922132f9da25ee4a50c63b5474162ba591aef22a6f0297dc013e285a066)
    SIGNOFF PASS dslash_tile: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS dslash_tile-shift: 32 passed; not applicable: antenna, levels
    check_floorplan: pass
    scan simulation PASS: 24 chains, 8692 flops, longest chain 367
    reset simulation PASS
    check_targets: pass
    route_report: 0 defects, 572 boundary pin markers
    spares: pass
    make signoff exit 0 in 4323 s

The lock and record checks applied and passed in both. Of the 135 figures in
each report, all but the RTL simulation's run time equal run AO's. The
commits after ``c0a5725`` change documents alone.

DRC
---

Sign-off's drc check judges a draw of 124 of the die's 616 windows in a run.
Run AO's whole func run drew seed 0, and seeds 1 to 12 ran as ``--only drc``
runs of their own on run AO's GDS (``make drc-draws`` with six seeds side by
side at one thread each, twice, about 60 minutes each), tabulated by ``make
drc-table`` (``scripts/drc_draws.py``; the tables below are its output).
Together the thirteen draws judged 345 of the 544 windows that hold layout,
with 0 judged markers in every draw; they hold 87.4% of the signal and clock
wiring (87.0% of the signal wiring) and 99.6% of the standard-cell area. The
199 windows that no draw judged hold 70.9 mm of signal wiring (13.0%): 19.3
mm beside the macros, 18.2 mm over them, 22.1 mm among standard cells, 6.2 mm
in channels and 5.0 mm at the die's and the notch's edges. The router's own
reports hold the 572 notch-edge pin markers alone (``make route-report``, in
``make final-checks``).

.. written by scripts/drc_draws.py, do not edit

.. table:: drc draws on ``build/flow/final/dslash_tile.gds`` (sha256 7a9d1f253692a74d), 616 windows of 9.782 x 9.622 um, 544 of them holding layout

   ====  =====  ======  =====  ===  ======  =====  =====  ========  =========  ==========  ===========  =============================
   seed  drawn  layout  empty  new  judged  stock  union  new_wire  new_cells  union_wire  union_cells  run
   ====  =====  ======  =====  ===  ======  =====  =====  ========  =========  ==========  ===========  =============================
   0     124    120     4      120  0       89368  120    49.6      65.6       49.6        65.6         ``build/signoff/dslash_tile``
   1     124    120     4      52   0       89515  172    15.5      21.2       65.0        86.8         ``build/signoff/drc_seed_1``
   2     124    124     0      35   0       89399  207    6.5       6.0        71.5        92.8         ``build/signoff/drc_seed_2``
   3     124    121     3      24   0       89255  231    4.1       2.4        75.6        95.1         ``build/signoff/drc_seed_3``
   4     124    123     1      16   0       92069  247    1.6       0.8        77.2        96.0         ``build/signoff/drc_seed_4``
   5     124    119     5      12   0       88946  259    1.6       1.7        78.9        97.6         ``build/signoff/drc_seed_5``
   6     124    123     1      14   0       91342  273    1.8       0.2        80.6        97.9         ``build/signoff/drc_seed_6``
   7     124    124     0      15   0       92714  288    1.6       0.6        82.3        98.5         ``build/signoff/drc_seed_7``
   8     124    123     1      13   0       91310  301    1.2       0.1        83.5        98.6         ``build/signoff/drc_seed_8``
   9     124    122     2      15   0       92867  316    1.3       0.7        84.8        99.3         ``build/signoff/drc_seed_9``
   10    124    123     1      10   0       92303  326    1.2       0.2        86.0        99.4         ``build/signoff/drc_seed_10``
   11    124    122     2      8    0       90710  334    0.5       0.1        86.5        99.5         ``build/signoff/drc_seed_11``
   12    124    121     3      11   0       90876  345    0.9       0.1        87.4        99.6         ``build/signoff/drc_seed_12``
   ====  =====  ======  =====  ===  ======  =====  =====  ========  =========  ==========  ===========  =============================

.. table:: what the windows hold in ``build/flow/final/dslash_tile.def``: 546.2 mm of signal and 21.4 mm of clock wiring, 7410 um2 of standard cells

   =======  =================  =====  =========  ========  ========  =======  =========  =======  ========  ========  ==========  =========
   windows  class              count  signal_mm  signal_%  clock_mm  clock_%  cells_um2  cells_%  fill_um2  taps_um2  macros_um2  supply_mm
   =======  =================  =====  =========  ========  ========  =======  =========  =======  ========  ========  ==========  =========
   judged   all                345    475.3      87.0      20.9      97.3     7381       99.6     12363     144       9278        193.2
   undrawn  macro interior     39     18.2       3.3       0.1       0.4      0          0.0      0         0         3658        6.7
   undrawn  die or notch edge  42     5.0        0.9       0.0       0.2      5          0.1      1305      21        1436        14.3
   undrawn  channel            15     6.2        1.1       0.0       0.2      4          0.1      1360      10        0           12.1
   undrawn  macro edge         50     19.3       3.5       0.3       1.2      4          0.1      360       27        3886        11.3
   undrawn  standard cells     53     22.1       4.1       0.1       0.7      15         0.2      4820      9         0           42.6
   undrawn  all                199    70.9       13.0      0.6       2.7      29         0.4      7845      68        8980        87.0
   layout   all                544    546.2      100.0     21.4      100.0    7410       100.0    20208     211       18258       280.2
   =======  =================  =====  =========  ========  ========  =======  =========  =======  ========  ========  ==========  =========

union: 345 of the 544 windows that hold layout (63.4%), 616 windows on the die, over 13 draws with 0 judged markers

27 windows drawn in all hold nothing of the layout, as in the notch, and are cut as their nearest tap alone

new_wire and union_wire are percent of the signal and clock wire length, new_cells and union_cells percent of the standard-cell area without fill and taps, counted by the part of each wire or cell inside a window

an undrawn window is a macro interior when macros (abutted ones joined) cover it, a die or notch edge when it touches the outline, a channel when its centre lies in a gap under 20 um between macros, a macro edge when it overlaps a macro, and standard cells otherwise, taken in that order

Not checked
-----------

- The standard cells draw 17.563 mW against the budget of 17.6 mW, 0.45 mW
  above run AL's layout of the same function; the cause lies in the layout's
  repair on a netlist whose gates are built anew, and no stage of the flow
  recovers power after that repair.
- Sign-off's ``rtl`` check passed, but rests 879 of its 28,084 compare points
  (the lanes' partial-product registers) on 20,000 random cycles rather than
  a proof; the project's own equivalence proof covers the netlist in full.
- The drc check judged 345 of the 544 windows that hold layout over 13
  draws; 13.0% of the signal wiring lies in windows that no draw judged
  (section DRC). The 572 notch-edge pin markers of the router's reports
  stand as in every release.
- The layout's own power pricing (run AH of the grade) was not traced to its
  cause.
- Power excludes glitches and rests on the specification's macro access
  power; the macro figures are estimates.
- Mutant 109 is argued, not proved, unobservable at the ports (record
  "Release 1.3").
