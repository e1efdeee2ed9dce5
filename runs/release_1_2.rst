Release 1.2 (runs P and Q)
==========================

Release 1.1 (commit ``7109eaa``) decoded ``apb_paddr[11:2]`` and ignored
bits 1:0, so a driver that addressed by byte or half-word hit a register it
did not name. On release 1.1, a write of 0x1111 to offset 0x5 followed by a
read of offset 0x4 returned 0x1111 from GEOMETRY, with ``apb_pslverr`` low
both times. APB3 has no byte strobes, so such an access can never be right.
Release 1.2 refuses every transfer whose byte offset is not 00 (Tile
interface, section APB registers) and reads version 0x03. It is made in the
metal layers of the release 1.1 database, as a taped-out block would be.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Run
     - Commit
     - What ran
   * - P
     - ``16f966a``
     - ``make base`` (release 1.1 from its own commit, 333 s) and ``make gds
       THREADS=8`` from empty ``build/base`` and ``build/metal`` folders,
       ``make update-views``, both configurations whole with ``--record``
       (``-j 14``), ``make final-checks``, and the drc check with seeds 1 to
       5 and 7 (``make drc-draws``)
   * - Q
     - ``812b084``
     - ``make signoff THREADS=8`` from a clean checkout, then both
       configurations with ``--release`` on its layout

A first clean-checkout run, of commit ``98e0f01``, was stopped in its first
sign-off run, where ``size``, ``equiv`` and ``gatesim`` could not run::

    ERROR size         0 of 1 items passed, 0 s
            error run: files.synth: there is no file build/flow/synth/dslash_tile.v

The metal layout no longer comes from synthesis, so nothing in ``make
signoff`` built the synthesized 1.2 RTL, which run P's working folder held
from an earlier ``make ci-flow``. Commit ``812b084`` makes ``make signoff``
and ``make final-checks`` synthesize it.

Run Q builds commit ``812b084``, whose README gives run P's figures. It
rebuilt release 1.1, applied the change, built the views and ran both
sign-off configurations and the final checks in 50 minutes (2,973 s), the
release 1.1 rebuild in 417 s and the change in 47 s of that. Its final DEF
is byte-identical to run P's (sha256 ``caf9d5582173...``). Every check of
``make signoff`` passed, and the record check compared run Q with
``runs/signoff.csv``::

    SIGNOFF PASS dslash_tile: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS dslash_tile-shift: 31 passed; not applicable: lock, antenna, levels
    eco-rtl: rtl/ is release 1.1's RTL with eco/apb_byte_offset.patch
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
configurations were then run with ``--release`` on run Q's layout, one after
the other (14 threads)::

    SIGNOFF PASS dslash_tile: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS dslash_tile-shift: 31 passed; not applicable: lock, antenna, levels

Each report gives release true and no check left unrun, in 800 and 798 s.
CI (``.ci/run`` with an empty HOME, at 4 threads) passed in a fresh clone of
commit ``72287a9`` in 435 s.

The change
----------

The RTL change gates the four register selects with ``apb_paddr[1:0] ==
00`` (commit ``52c828a``, kept as ``eco/apb_byte_offset.patch`` on release
1.1's RTL). A misaligned transfer then selects no register, so it is refused
like an undecoded offset, its read data is 0, and neither write enable nor
the configuration handshake sees it. Resynthesis of the 1.2 RTL gives the
netlist (``files.synth``) that sign-off's ``equiv`` compares the changed
layout with, and ``rtl`` compares the layout with the 1.2 RTL.

In the release 1.1 netlist the four selects share one net, ``_11863_``,
driven by the inverter ``_47803_`` after an OR4 and an OR5 of
``apb_paddr[11:4]``, with seven loads in the read data, the error response
and the two write enables. ``flow/metal_eco.tcl`` finds it by its fan-in
(the eight ports alone), by its loads (which read other signals too) and by
its value with the ports held low (1), and gates it with the byte offset.
The spares come from the spare finder, all four from group 49, and the stage
prints their places and the pins they drive (run P, ``metal_eco.log``)::

    metal eco: decode term _11863_ from _47803_ (INVx2_ASAP7_75t_R), 7 loads
    metal eco: spare_49_mux_ao22 (AO22x1_ASAP7_75t_R) at 26.811 3.105 um drives 7 pins, 27.2 to 29.0 um away
    metal eco: spare_49_nor1 (NOR2x1_ASAP7_75t_R) at 26.514 2.295 um drives 2 pins, 1.1 to 1.1 um away
    metal eco: spare_49_buf0 (BUFx2_ASAP7_75t_R) at 27.405 2.835 um drives 1 pins, 1.4 to 1.4 um away
    metal eco: spare_49_buf1 (BUFx2_ASAP7_75t_R) at 27.783 2.835 um drives 1 pins, 1.8 to 1.8 um away
    metal eco: version bit 0 now from its high tie cell
    metal eco: version field 0x03

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Spare
     - Cell
     - Connection
   * - ``spare_49_buf0``
     - ``BUFx2``
     - ``apb_paddr[0]`` to ``eco_apb_paddr_0``, 20.8 um from the port pin
   * - ``spare_49_buf1``
     - ``BUFx2``
     - ``apb_paddr[1]`` to ``eco_apb_paddr_1``, 20.4 um from the port pin
   * - ``spare_49_nor1``
     - ``NOR2x1``
     - both buffered bits to ``eco_byte_aligned``
   * - ``spare_49_mux_ao22``
     - ``AO22x1``
     - ``eco_byte_aligned`` on A1 and B1, ``_11863_`` on A2 and B2, to
       ``eco_word_select``, which takes the seven loads of ``_11863_``. The
       spare mix has no AND2, so the AO22 serves as one. It stands 11.0 um
       from the term's driver, and its loads lie 27 to 29 um from it, where
       the term's wire already ran

The group's other 13 cells stay free, as do the other 54 groups (931 of 935
spares free). Version bit 0's net ``u_apb.u_version.version[0]`` moves from
``g_bit[0].u_low`` to ``g_bit[0].u_high``, and the high cell's unused net
``_46184_`` goes to the low cell.

Nets and layers
---------------

Ten nets are routed again: ``_11863_``, ``eco_word_select``,
``eco_byte_aligned``, ``eco_apb_paddr_0``, ``eco_apb_paddr_1``,
``apb_paddr[0]``, ``apb_paddr[1]``, ``spare_49_low`` (its four inputs left
it), ``u_apb.u_version.version[0]``, and ``_11866_``, a neighbour that the
router moved. ``_46184_`` changed its pin but has no wire.
``scripts/wiring_diff.py`` compares release 1.1's final DEF with run P's
(``build/metal/wiring_diff.txt``)::

    specialnets: 2 before, 2 after, 0 added, 0 removed, 0 reconnected, 0 rerouted
    nets: 53690 before, 53694 after, 4 added, 0 removed, 6 reconnected, 10 rerouted
    layers changed: M1 (66 shapes), V1 (66 shapes), M2 (211 shapes), V2 (53 shapes), M3 (110 shapes), V3 (12 shapes), M4 (38 shapes), V4 (12 shapes), M5 (31 shapes), V5 (5 shapes), M6 (9 shapes), V6 (1 shapes), M7 (2 shapes)

The masks that a fab would cut again are M1 to M7 and V1 to V6. The M1
shapes are the lower enclosures of the new V1 vias on cell pins, and M7 and
V6 carry the route from ``apb_paddr[0]``, whose pin is on M7. V7, M8, V8,
M9, V9 and Pad are unchanged, and so is the supply grid.

Frozen check
------------

Both configurations hold the layout to release 1.1's final DEF under
``[frozen]`` with ``keep = ["ports", "pins", "pin_order", "outline",
"base_layers", "clock_tree"]`` and ``layers`` V7, M8, V8, M9, V9 and Pad, and
bound the cell figures to 0 under ``[[goal]]``. Run P, ``dslash_tile``::

    PASS  frozen       12 of 12 items passed, 176 s
    PASS  goals        6 of 6 items passed, 0 s
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 10

Timing
------

The worst paths of the release are those of release 1.1. Sign-off's worst
setup path at SS in ``func`` runs from ``g_lane[3].u_lane.operand_im[0]``
to ``g_lane[3].u_lane.bd_low[18]`` through the lane's full adders, +26.4 ps.
Its worst hold path at FF runs from ``g_lane[3].u_lane.snap_sum[208]`` to
``g_lane[2].u_lane.snap_sum[203]`` on the scan input, +14.6 ps. Sign-off's
slack check passed 51 of 51 items in each configuration (setup and hold in
every mode at SS, TT and FF).

The new paths start at ``apb_paddr[1:0]``, whose input delay runs from 0 ns
to 5 ns of ``pclk``. The worst through the changed logic, from the stage's
own extraction (run P, ``metal_eco.log``, which sign-off's reports do not
list since they are far from the worst), are a hold path at FF from
``apb_paddr[1]`` through ``spare_49_buf1``, ``spare_49_nor1``,
``spare_49_mux_ao22``, ``_77900_`` and the release 1.1 hold cell
``hold8524`` to ``u_apb.apb_prdata[2]``, +49.5 ps (+110.4 ps at SS), and a
setup path at SS through ``eco_word_select`` to ``u_apb.apb_prdata[31]``,
+4,381 ps. No delay cell was needed.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (run N)
     - Release 1.2 (run P)
   * - Setup, worst, ``func`` SS
     - +26.4 ps
     - +26.4 ps
   * - Hold, worst, FF
     - +14.6 ps
     - +14.6 ps
   * - Hold through the changed logic, FF
     - not applicable (no such path)
     - +49.5 ps (flow extraction)
   * - Power ``func`` / ``shift``
     - 27.8 mW / 7.1 mW
     - 27.8 mW / 7.1 mW
   * - IR drop ``func`` / ``shift``, worst rail
     - 1.08% / 0.24%
     - 1.08% / 0.24%
   * - Die area, placed instances of the function
     - 57,977 um2, 56,084
     - 57,977 um2, 56,084
   * - Spare cells free
     - 935 of 935
     - 931 of 935
   * - Cells added, removed, resized, moved
     - not applicable
     - 0, 0, 0, 0
   * - Nets routed again
     - not applicable
     - 10
   * - Router markers after the change and after fill
     - 572 notch-edge pins
     - 572 notch-edge pins, 0 defects
   * - Misaligned write of 0x1111 to 0x5, then read of 0x4
     - 0x1111, ``apb_pslverr`` low
     - 0x2222, ``apb_pslverr`` high on the write
   * - ID version field
     - 0x02
     - 0x03
   * - Coverage, lines and branches
     - 99.3%, 99.2%
     - 99.3%, 99.2%
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Faults planted and caught
     - none
     - 2 of 2
   * - Sign-off, both configurations
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 31 checks (``frozen``, ``goals`` and ``faults`` added)

Verification of the change
--------------------------

The bench predicts every response from the interface's rules, and the
reference model follows them. Its ``apb`` run takes each byte offset 1 to 3
at ID, GEOMETRY, LINK_SCALE, STATUS and the undecoded 0x010, read and write,
each followed by an aligned transfer in the next cycle and aligned
read-backs, the release 1.1 case above, and misaligned accesses mixed into
its random traffic. A refused misaligned write follows an accepted write 0
to 9 ``pclk`` cycles later, during the configuration copy, and the copy is
seen to carry the accepted value. The ``reset_pclk`` and ``reset_both`` runs
put a misaligned write in the first cycle after ``presetn`` ends. Two faults
stand under ``[[fault]]`` (``tests/faults/``): one that checks only
``apb_paddr[0]``, and one that refuses a misaligned write but still writes.
Sign-off's ``faults`` check caught both in the ``apb`` run::

    caught by bench:run/test=apb: ... GEOMETRY reads 00001111 with pslverr 0 after the refused write to 005, expected 2222
    caught by bench:run/test=apb: ... APB  read of 002 gave pslverr 0, expected 1

The ``bench`` and ``gatesim`` checks ran the eleven runs on the RTL, on the
resynthesized netlist and on the changed final netlist (gatesim 22 of 22),
and ``equiv`` (6 of 6) and ``rtl`` (7 of 7) passed.

DRC of the changed wiring
-------------------------

The drc check judges 124 of the die's 616 windows a run, drawn by a seed.
The changed wiring touches 7 windows along the south edge
(``build/metal/changed_wiring.txt``, written by the metal-only stage). Run P
drew seed 0 in its own sign-off run, and ``make drc-draws`` then ran seeds 1
to 3 and 4, 5 and 7 on run P's final GDS, three at a time at two cores each
(about 30 minutes a draw). The table below is written by
``scripts/drc_draws.py --rst --focus`` from the seven draws.

.. written by scripts/drc_draws.py, do not edit

.. table:: drc draws on ``build/metal/final/dslash_tile.gds`` (sha256 e82f7534880fc6be), 616 windows of 9.782 x 9.622 um, 544 of them holding layout

   ====  =====  ======  =====  ===  ======  =====  =====  =============================
   seed  drawn  layout  empty  new  judged  stock  union  run
   ====  =====  ======  =====  ===  ======  =====  =====  =============================
   0     124    120     4      120  0       91919  120    ``build/signoff/dslash_tile``
   1     124    120     4      54   0       90533  174    ``build/signoff/drc_seed_1``
   2     124    124     0      33   0       90534  207    ``build/signoff/drc_seed_2``
   3     124    121     3      22   0       91392  229    ``build/signoff/drc_seed_3``
   4     124    123     1      16   0       93813  245    ``build/signoff/drc_seed_4``
   5     124    118     6      18   0       89045  263    ``build/signoff/drc_seed_5``
   7     124    124     0      19   0       93762  282    ``build/signoff/drc_seed_7``
   ====  =====  ======  =====  ===  ======  =====  =====  =============================

union: 282 of the 544 windows that hold layout (51.8%), 616 windows on the die, over 7 draws with 0 judged markers

18 windows drawn in all hold nothing of the layout, as in the notch, and are cut as their nearest tap alone

focus: 10 boxes of build/metal/changed_wiring.txt touch 7 windows (column/line 0/0, 1/0, 2/0, 3/0, 4/0, 5/0, 5/1), 5 of them judged (0/0, 3/0, 4/0, 5/0, 5/1)

No draw judged a marker beyond the stock block's. Five of the seven windows
that the changed wiring touches were judged. The two that were not (columns
1 and 2 of the bottom line, x 9.8 to 29.3 um) hold the decode term's driver,
spare group 49 and the new wires from the byte-offset ports, and no seed of
this record or of release 1.1's drew them. The router's check after fill and
sign-off's routing check, which hold the technology LEF's rules over the
whole layout, found nothing on the changed nets.

Also in this release
--------------------

- The drc draws table of the record "Release 1.1" came out one character a
  column, because each line of the text report was passed where a row of
  cells was expected when it was pasted in. ``scripts/drc_draws.py --rst``
  now writes the block, checks that every row is a list of cells and reads
  the block back against the text report, and the record holds the block it
  wrote from run N's seven draws.
- ``make ci`` keeps building the current RTL through global placement, and
  ``LAYOUT=flow`` builds it to GDS, so the path to the next all-layer layout
  stays buildable. The README says which layout each target builds.

Not checked
-----------

- Two of the seven drc windows that the changed wiring touches were not
  judged by the drc check (see above).
- The figures of the paths through the changed logic come from the flow's
  own extraction, not from sign-off's, whose reports give the worst path of
  each group alone.
- No mutant was drawn on the new alignment term, so the two planted faults
  stand in for it.
- The change was not tried with the spare group nearest the loads (group 0,
  24.6 um from them) instead of group 49, which would lengthen the term's
  wire.
