Release 1.1 (runs N and O)
==========================

Release 1.0 (commit ``4b417aa``) signed off, but a reading of the router's
own reports and of the final netlist found defects that sign-off cannot see,
since the SRAM macros are black boxes to it. Release 1.1 fixes them at their
cause and lays in spare cells and a metal-programmable version field, so that
a later functional fix can be made in the metal layers alone. The version
field is the release's only RTL change (commit ``570bf81``), made for that
reason.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Run
     - Commit
     - What ran
   * - N
     - ``ca7a49a``
     - ``make gds THREADS=8`` from an empty build folder, ``make
       update-views``, both configurations whole with ``--record``, and the
       drc check with seeds 1 to 6 (``make drc-draws``)
   * - O
     - ``97f7663``
     - ``make signoff THREADS=8`` from a clean checkout, then both
       configurations with ``--release`` on its layout

Run O builds commit ``97f7663``, whose README gives run N's figures. It built
the layout, the views and both sign-off runs in 53 minutes, the flow itself in
about 7.
Its final DEF is byte-identical to run N's (sha256 ``fed5b6c25ff5...``), and
its GDS equals run N's once the date fields of the library and structure
headers are set aside (compared with a scratch script, not committed), so the
release database is rebuilt from committed files by ``make gds THREADS=8``.
Every check of ``make signoff`` passed, and the record check compared run O
with ``runs/signoff.csv`` (20 of 20 items each)::

    SIGNOFF PASS dslash_tile: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS dslash_tile-shift: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    check_floorplan: pass
    scan check passed
    scan simulation PASS: 24 chains, 8692 flops, longest chain 365
    reset simulation PASS
    check_targets: pass
    route_report: 0 defects, 572 boundary pin markers
    spares: pass
    check_views: PASS

The lock check is not applicable in a checkout without the lock folder beside
it, and ``signoff lock`` passed in the working repository. Both
configurations were then run with ``--release`` on run O's layout, one after
the other (10 threads)::

    SIGNOFF PASS dslash_tile: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS dslash_tile-shift: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Each report gives release true and no check left unrun.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (run L)
     - Release 1.1 (run N)
   * - Setup, worst, ``func`` SS
     - +29.8 ps
     - +26.4 ps
   * - Hold, worst, FF
     - +14.8 ps
     - +14.6 ps
   * - Power ``func`` / ``shift``
     - 28.2 mW / 7.1 mW
     - 27.8 mW / 7.1 mW
   * - IR drop ``func`` / ``shift``, worst rail
     - 1.11% / 0.25%
     - 1.08% / 0.24%
   * - Die area
     - 57,977 um2
     - 57,977 um2
   * - Placed instances of the function
     - 56,570
     - 56,084
   * - Spare cells
     - none
     - 55 groups, 935 cells
   * - SLVT share, hold buffer area
     - 3.0%, 2.69%
     - 2.5%, 2.05%
   * - Macro clock lead, worst at SS
     - 47.6 ps
     - 50.8 ps
   * - Port skew, ``clk`` at SS
     - 23 ps
     - 19 ps
   * - Router markers at macros, post-fill
     - 1,977
     - 0
   * - Router markers of notch-edge pins
     - 572
     - 572
   * - Synchronizers whole in the final netlist
     - 3 of 4 (``hold9657`` in ``u_rst_sync_clk``)
     - 4 of 4, each on one leaf
   * - Committed views under ``rebuilt``
     - none (not applicable)
     - 14 of 14 equal
   * - ID version field
     - 0x01, a constant
     - 0x02, tie cells
   * - Sign-off, both configurations
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks

Back-to-back macros
-------------------

The macro script placed the second macro of each back-to-back pair at the
first site beyond the first macro's width, 16.74 um on, which left a 20 nm
slot between their M4 obstructions. The abstracts obstruct M1 to M4 over the
whole outline and draw their M4 supply pins 48 nm inside the edge, and the
technology LEF asks 72 nm between metal wider than 25 nm and any other shape.
The router's check after fill in release 1.0 gave 5 macro-to-macro and 1,972
supply-pin-to-obstruction markers along the five slots::

    violation type: Metal Spacing
        srcs: inst:u_bank1.u_macro inst:u_bank2.u_macro
        bbox = (49.6060, 125.2800) - (49.6260, 209.2800) on Layer M4
    violation type: Metal Spacing
        srcs: net:VSS inst:u_bank2.u_macro
        bbox = (49.5580, 127.5840) - (49.6260, 127.6800) on Layer M4

The second macro of each pair now stands at the first site at least 72 nm
beyond the first, a slot of 74 nm (commit ``569e801``; the specification,
section Floorplan, gives the rule). Exact abutment is not possible with these
abstracts, since it would leave 48 nm from a neighbor's obstruction to the
pins. The three router reports of run N hold no marker at a macro.

Markers at the notch pins
-------------------------

The 286 shorts and 286 end-of-line markers of both releases lie on the
fill and result pins of the notch edges, one pair a pin. The pin shapes end
exactly on the die edge (``fill_data[127]`` is drawn from x 179.424 to
179.712 um on M6, and the notch edge is at x 179.712 um), as a block's pins
must to be reached from the level above, and the LEF view draws them the
same. The router keeps the region outside a rectilinear die as an
obstruction, which each boundary pin touches, and reports the touch as a
short 2 nm wide and an end-of-line spacing of zero. On the outer edges of
the bounding box nothing lies beyond the pins and no marker appears. The pins
and the outline are therefore left as they are. Sign-off's routing check and
the DRC deck find nothing there.

``make route-report`` (part of ``make final-checks``) now reads the detailed
route, ECO and post-fill reports by class against the final DEF. A marker of
a port net on a notch edge, whose pin ends on that edge, is counted as a
boundary pin marker, and every other marker, or any marker at a macro, fails
the final checks. Run N::

    route_report: build/flow/final/route_drc.rpt: 572 markers
    route_report:     72  boundary pin touching the outside of the L   Lef58SpacingEndOfLine    M4
    route_report:     71  boundary pin touching the outside of the L   Lef58SpacingEndOfLine    M5
    route_report:     72  boundary pin touching the outside of the L   Lef58SpacingEndOfLine    M6
    route_report:     71  boundary pin touching the outside of the L   Lef58SpacingEndOfLine    M7
    route_report:     72  boundary pin touching the outside of the L   Short                    M4
    route_report:     71  boundary pin touching the outside of the L   Short                    M5
    route_report:     72  boundary pin touching the outside of the L   Short                    M6
    route_report:     71  boundary pin touching the outside of the L   Short                    M7
    route_report: example of boundary pin touching the outside of the L: net:fill_data[127] obstruction: at (179.712, 131.800) - (179.712, 131.912) on M6
    route_report: 0 defects, 572 boundary pin markers

Release 1.0's post-fill report fails it with 1,977 defects at the macros.

Synchronizers
-------------

In release 1.0 the first stage of the ``clk`` reset synchronizer was on
``clknet_leaf_11_clk_group_0`` and its second on
``clknet_leaf_6_clk_group_0``, and hold repair had put ``hold9657``
(``HB1xp67``) beside the synthesized inverter between them. The scan check's
count of five first stages was wrong as well: it took ``u_seq.stat_idle`` for
one and missed this one, whose output also fed a hold buffer on a scan path.
There are four synchronizers.

The stages of each synchronizer are now placed side by side in one row and
held there, the nets and inverters between them are kept from placement
buffering and repair, the clock tree step moves a stray stage onto the leaf of
the others before any repair, and the final stage stops on a split
synchronizer or a cell between stages (commits ``5b97f14`` to ``966ebff`` and
``952d001``). The scan check now compares the final netlist's synchronizers
with the synthesized netlist's, and fails on release 1.0::

    VIOLATION synchronizer: ['INVx1_ASAP7_75t_R', 'HB1xp67_ASAP7_75t_R'] lie between u_rst_sync_clk.first_stage$_DFF_P_ and u_rst_sync_clk.second_stage$_DFF_P_, where the synthesized netlist has ['INVx1_ASAP7_75t_R']
    VIOLATION synchronizer: 3 synchronizers without cells between their stages, against 4 synthesized

Run N (final stage)::

    synchronizer: u_cfg_sync.u_sync_ack.first_stage$_DFF_P_ to u_cfg_sync.u_sync_ack.q$_DFF_P_ on clknet_leaf_6_pclk_group_0 through INVx1_ASAP7_75t_R, setup slack 9827.66 ps at ss, hold slack 32.65 ps at ff
    synchronizer: u_cfg_sync.u_sync_req.first_stage$_DFF_P_ to u_cfg_sync.u_sync_req.q$_DFF_P_ on clknet_leaf_13_clk_group_0 through INVx1_ASAP7_75t_R, setup slack 826.67 ps at ss, hold slack 31.47 ps at ff
    synchronizer: u_rst_sync_clk.first_stage$_DFF_P_ to u_rst_sync_clk.second_stage$_DFF_P_ on clknet_leaf_16_clk_group_0 through INVx1_ASAP7_75t_R, setup slack 824.87 ps at ss, hold slack 32.85 ps at ff
    synchronizer: u_rst_sync_clk.second_stage$_DFF_P_ to u_rst_sync_clk.third_stage$_DFF_P_ on clknet_leaf_16_clk_group_0 through INVx1_ASAP7_75t_R, setup slack 819.27 ps at ss, hold slack 35.11 ps at ff
    synchronizer: u_rst_sync_pclk.first_stage$_DFF_P_ to u_rst_sync_pclk.second_stage$_DFF_P_ on clknet_leaf_3_pclk_group_0 through INVx1_ASAP7_75t_R, setup slack 9827.10 ps at ss, hold slack 32.80 ps at ff
    synchronizer: u_rst_sync_pclk.second_stage$_DFF_P_ to u_rst_sync_pclk.third_stage$_DFF_P_ on clknet_leaf_3_pclk_group_0 through INVx1_ASAP7_75t_R, setup slack 9823.09 ps at ss, hold slack 34.23 ps at ff

The specification, section Synchronizers, gives the resolution time at SS of
each pair of stages.

Hand-off views
--------------

The LEF, the nine Liberty files of ``func``, ``shift`` and ``capture`` at SS,
TT and FF, the SDC of each mode and the pin order are now committed as
generated files (``views/`` and the integration notes' pin list), refreshed
by ``make update-views``, and named in ``[[rebuilt]]``, so sign-off holds
them to the views just built. ``make signoff`` builds the views first. The
views' writers no longer stamp the layout tool's build into them, and none
holds a date, so two builds of one layout give equal files. The check was
seen to fail on a Liberty arc raised by 5% and on a LEF pin moved by 48 nm.
In run N the check passed with 14 of 14 items in both configurations.

DRC draws
---------

The drc check judges 124 of the die's 616 windows a run, drawn by a seed.
``make drc-draws`` runs it with several seeds side by side, each with its own
output folder, and ``scripts/drc_draws.py`` places each draw's cut windows on
the die's grid and counts the windows that the draws cover together. Windows
that hold no layout (72, all in the notch) are cut as a lone tap cell, cannot
be placed, and are counted apart. Run N drew seed 0 in its own sign-off run
and seeds 1 to 6 two at a time beside other runs, at two cores each (about 37
minutes a draw). The table below is written by ``scripts/drc_draws.py --rst``
from those seven draws and run N's final GDS (sha256 ``259c9d2eba41835f``).

.. written by scripts/drc_draws.py, do not edit

.. table:: drc draws on ``build/flow/final/dslash_tile.gds`` (sha256 259c9d2eba41835f), 616 windows of 9.782 x 9.622 um, 544 of them holding layout

   ====  =====  ======  =====  ===  ======  =====  =====  =============================
   seed  drawn  layout  empty  new  judged  stock  union  run
   ====  =====  ======  =====  ===  ======  =====  =====  =============================
   0     124    120     4      120  0       91920  120    ``build/signoff/dslash_tile``
   1     124    120     4      54   0       90534  174    ``build/signoff/drc_seed_1``
   2     124    124     0      33   0       90534  207    ``build/signoff/drc_seed_2``
   3     124    121     3      22   0       91393  229    ``build/signoff/drc_seed_3``
   4     124    123     1      16   0       93814  245    ``build/signoff/drc_seed_4``
   5     124    118     6      18   0       89046  263    ``build/signoff/drc_seed_5``
   6     124    122     2      16   0       92720  279    ``build/signoff/drc_seed_6``
   ====  =====  ======  =====  ===  ======  =====  =====  =============================

union: 279 of the 544 windows that hold layout (51.3%), 616 windows on the die, over 7 draws with 0 judged markers

20 windows drawn in all hold nothing of the layout, as in the notch, and are cut as their nearest tap alone

No draw judged a marker beyond the stock block's. Seven draws covered 279 of
the 544 windows that hold layout (51.3%). The check favors windows with many
wires, so each further seed adds fewer new windows (120, then 54, 33, 22, 16,
18 and 16), and the other half of the layout, the sparser part, was not
judged.

Spare cells and version field
-----------------------------

Run N places 55 groups of 17 gates (47 by a cell area of 7,146 um2 and 8
more for registers beyond 30 um), 935 instances and 93.0 um2,
1.64% of the placed instances and 1.23% of the cell area. The farthest
register lies 29.4 um from a group. The spare cells are dont_touch, their
inputs are on their group's tie-low cell and their outputs are open, and the
spare flip-flops are on no chain and no clock tree. Sign-off needed no
setting for them: equivalence, the RTL comparison, structure, crossings,
clocks, constraints and gate-level simulation pass with them in place, and
equivalence compares the same 8,706 registers as without them. ``make
list-spares`` finds them, and the final checks fail on a layout without them
or with a group unlike the specification's.

The version field's 16 tie cells are in the final netlist, the unused cell of
each bit beside the used one, and the bench reads 0x4453_0204 from the ID
register on the RTL and on both netlists (sign-off bench and gatesim).

Worst paths
-----------

Setup at SS in ``func``, from the sign-off timing report of ``dslash_tile``:
a lane's carry-save multiplier path, as in release 1.0, through a chain of
full adders::

    Startpoint: g_lane[3].u_lane.operand_im[0]$_DFF_P_ (clocked by clk)
    Endpoint: g_lane[3].u_lane.bd_low[18]$_DFF_P_ (clocked by clk)
       0.3453 ^ g_lane[3].u_lane.operand_im[0]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
       1.2247   data arrival time
       1.2876 ^ g_lane[3].u_lane.bd_low[18]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      -0.0300   clock uncertainty
       0.0295   clock reconvergence pessimism
      -0.0360   library setup time
       1.2511   data required time
       0.0264   slack (MET)

Hold at FF in ``func``: a scan link between two lanes' snapshot registers on
two clock gates of group 1::

    Startpoint: g_lane[3].u_lane.snap_sum[208]$_DFF_P_ (clocked by clk)
    Endpoint: g_lane[2].u_lane.snap_sum[203]$_DFF_P_ (clocked by clk)
       0.1759 ^ g_lane[3].u_lane.snap_sum[208]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       0.2128   data arrival time
       0.2047 ^ g_lane[2].u_lane.snap_sum[203]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       0.0080   clock uncertainty
      -0.0195   clock reconvergence pessimism
       0.0051   library hold time
       0.1982   data required time
       0.0146   slack (MET)

Not checked
-----------

- The drc check judges sampled windows only, and the seven draws of run N
  left 265 of the 544 windows that hold layout unjudged.
- Sign-off reads the SRAM macros as black boxes, so the macro spacing rests
  on the router's own check after fill, which the route report reads.
- The 572 notch-edge pin markers were explained from the DEF, the LEF view
  and the router's model of the outline; the router was not rerun with pins
  held back from the edge to show that they go away.
- No metal-only change was made to exercise the spare cells or the version
  field. The finder checks the groups' structure and places, not their use.
- The specification's resolution-time table is from a layout of commit
  ``66bcd96``; for run N only the final stage's slacks were read.
- The views step still raises up to 186 setup arcs of the timing models by the
  measured gap of the full-adder arcs that the model leaves out (17.4 ps at
  most at SS), and the views' SPEF is the layout tool's extraction, not
  compared with sign-off's.
- The two mutant survivors need a one-cycle ``rst_n``, which the interface
  forbids.
