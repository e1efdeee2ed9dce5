Link sets ahead of their sites, and both resets (runs BD to BG)
================================================================

Two faults of the RTL were seen at the tile's ports, at LANES = 4 and 6 and
with ``clk`` at 0.833 and 1.0 ns, and the power recovery stage failed on
fewer misses than its comment said. This record gives the causes, the
mends, the tests that fail on the old RTL and pass on the new one, and the
layout that the flow now builds from the mended RTL (run BF), signed off in
both configurations. The ID version stays 0x05: the layout is not a
release, and the release that carries it sets the next value.

Faults and mends
----------------

Link sets sent ahead of their SITE commands. The Tile interface let a LINK
beat that finds no buffer FREE wait for a site to end. With both buffers
COMPLETE and no site accepted, the SITE commands that would bind them come
behind the beat, so nothing could free a buffer. Three link sets followed by
three SITE commands stopped the fill port with ``fill_ready`` low until
``rst_n``. In ``rtl/fill_unit.sv`` the beat decode popped a LINK beat only
when it was bad or written. It now also pops it, uncounted, with
``bad_beat`` set, when no buffer is FREE and no site is accepted. A LINK beat
that meets no FREE buffer while a site is accepted still waits for that site
to end. No other fill beat waits on a state that nothing can leave: a VECTOR
write waits for bank reads and for accepted sites, and a SWEEP for accepted
sites, and accepted sites need nothing more from the fill port.

The first site after both resets. ``cfg_valid`` rose with the first
configuration copy after the ``clk`` domain's reset, and the fill unit loads
that copy as the active configuration. A 4-cycle ``rst_n`` has left the
``clk`` domain about 6 ns after it fell at the port, while ``presetn`` stops
the ``pclk`` side only three or four ``pclk`` cycles after it falls, so the
first copy could carry a snapshot from before ``presetn``, or the power-up
contents of the APB registers. The first site without a SWEEP then used a
configuration that GEOMETRY and LINK_SCALE no longer read. In
``rtl/config_sync.sv`` the ``clk`` side now takes the second copy after its
reset: that copy's request rose at least three ``pclk`` edges after the
``pclk`` side lowered the first one's, which the ``clk`` side saw after its
reset, so the snapshot was taken more than two ``pclk`` edges after
``rst_n`` ended at the port. The snapshot also carries a bit that is set
when the second and third stages of the ``presetn`` synchronizer are both
high, and a copy without it is passed over. A ``presetn`` that was low at
the port before ``rst_n`` ended has then either reset the registers ahead of
the snapshot or holds the copy back. The bit makes the rule independent of
how the length of the loop compares with the depth of the ``presetn``
synchronizer. With the present loop the second copy alone already lands
after such a ``presetn`` (below).

A first version took the bit from all three stages (run BD). The first
stage may be metastable and fans out only to the second, so the bit now
comes from the second and third. The second stage's output already gives
the port handshake registers their early reset.

The recovery stage's checks. ``flow/recover.tcl`` said that a hold miss or
a broken slew, capacitance or fanout limit after its threshold voltage swaps
failed the stage, but it only reported them. The stage now takes back every
swap on a pin over such a limit (the cell, the drivers of its inputs and of
the pin's net) and then fails on any hold miss or broken limit that is left.
Run BD's netlist showed why the take-back is needed: after its swaps the
stage stopped on two slew violations, ``rebuffer1904/Y`` at 347.4 ps and
``hold6850/Y`` at 335.0 ps against 320 ps, where the old stage would have
written the database. On run BF's netlist the swaps break no limit.

Tests
-----

Two tests of the testbench, written from the Tile interface:

- ``link_ahead``: three link sets back to back, then three SITE commands.
  Set C's beats must be discarded and set bad_beat, SITE 1 and SITE 2 must
  compute with sets A and B, SITE 3 must be discarded, and ``fill_ready``
  must never stay low for 200 cycles with a beat offered. Then a set that
  meets no FREE buffer behind one site in flight (results held for 2,500
  cycles) and behind two must be kept and used, with bad_beat clear.
- ``reset_config``: both resets low together at 41 random overlaps, in
  either order, mostly at their minimum lengths: once at power-up, 24 times
  after a configuration of the test's own was swept and checked on a site,
  and 16 times with GEOMETRY and LINK_SCALE written right after ``presetn``.
  The first site after the resets, with no SWEEP, must use the reset values,
  or with the writes the values written before ``fill_ready`` rose, and the
  written values whenever STATUS.copy_pending read 0 first. ``fill_ready``
  must rise within 20 ``pclk`` cycles of the later reset.

The bench allows twelve runs, so ``link_ahead`` runs after ``backpressure``
and ``reset_pclk`` after ``reset_clk`` in one run each (tests joined by
``+``); ``reset_config`` keeps a run of its own, since its first trial
starts at power-up.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Test
     - RTL of commit ``fccc026``
     - Mended RTL
   * - ``link_ahead``
     - fails at 3,135 ns: "fill_ready has been low for 200 cycles: the
       LINK beats of a third set sent ahead of its SITE command stop the
       fill port"
     - passes, 10 sites checked; the held sets waited up to 2,663 and 462
       cycles
   * - ``reset_config``
     - fails in 12 of 41 trials, the first in trial 2: "the first site after
       both resets used the configuration from before them (GEOMETRY 0002,
       LINK_SCALE 0200)"; ``fill_ready`` rose up to 7.2 ``pclk`` cycles
       before the later reset ended
     - passes; ``fill_ready`` at most 11.3 ``pclk`` cycles after the later
       reset, and 11.6 after ``rst_n`` alone
   * - every other run
     - passes
     - passes

At LANES = 6 (a scratch copy of the package) both tests pass on the mended
RTL, with ``fill_ready`` at most 12.4 ``pclk`` cycles after the later reset.
With bench seeds 2 to 7 the largest time was 12.2 (both) and 12.3 (``rst_n``
alone). The documents state 20. The power-up trial has not failed on the old
RTL in the simulator, which starts from unknown values rather than random
ones; sign-off's gate-level runs start from random values and all ones.

Two changes of the mended RTL were run alone on the bench's reset runs. The
second-copy rule taken out, so that the first copy after the reset counts,
fails ``reset_config``. The ``presetn`` bit taken out passes every run:
with the present loop the second copy's snapshot is taken at least five
``pclk`` edges after the first edge that follows the first copy, and a
``presetn`` that was low at the port before ``rst_n`` ended has reset the
registers by the third. No legal input tells the bit apart, so a mutant
that removes it would survive.

Port transfers against release 1.4. ``make port-compare`` runs release 1.4's
twelve bench tests on its own RTL and bench and on the current ones. Every
``clk`` reset now ends one configuration copy later, so every test's
transfers come 72 or more ``clk`` cycles after release 1.4's and only the
twelve ``scan_out`` interfaces match in the same cycles. With the shift
allowed (``make port-compare PORT_MAX_SHIFT=1000000``), 44 of 48 interfaces
carry release 1.4's transfers in order. The four others: a STATUS read of
``cases`` (transfer 9) reads idle set, since the status copy lands earlier
against the test's accesses, and ``reset_both``'s fill, result and APB
transfers part from transfer 5,385, 49 and 280, since its reset instants are
drawn against transfers that now come later. The difference in
``reset_both`` was not traced further.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Run
     - Commit
     - What ran
   * - BD
     - scratch
     - ``make gds THREADS=8`` with the first version of the mended RTL and
       the recovery stage's new checks without the take-back; stopped by
       those checks on two slew violations
   * - BE
     - scratch
     - The mended RTL and the recovery stage with its take-back, ``make gds
       THREADS=8``, ``make update-views``, sign-off of ``dslash_tile``
       whole. The bench's fourteen runs failed sign-off's ``design`` check
       (twelve at most), and the final checks found spare group 19 spread
       5.2 um from its centre (at most 5.0; 4.8 um after the spare stage):
       the legalization of later stages had moved spare cells. Not taken
   * - BF
     - ``c28f29f``
     - The committed flow: the bench at twelve runs, spare cells held FIRM
       from their stage on and their spread measured as the final check
       reads it. ``make gds THREADS=8``, ``make update-views``, both
       configurations whole with ``--record`` (``-j 12``), ``make
       final-checks``, ``make recover-plants``, ``make port-compare``, the
       drc check with seeds 1 to 12
   * - BG
     - ``52ece0c``
     - ``make signoff THREADS=8`` from a clean clone with the lock beside it

Layout
------

The mends add four registers (the snapshot's bit, its shadow, and two
flags of the second-copy rule) and no operator. Synthesis, which follows the
1.2 GHz grade's operator choices, still builds 107 of 107 operators as the
file tells, and gives 41,007 cells against release 1.4's 41,179. The
bench's change to twelve runs left the workload's activity dump the same
byte for byte, so synthesis did not rerun for it.

Run BF is commit ``c28f29f``'s files built with ``make gds THREADS=8``
(final DEF sha256 ``520393b3fc99...``); later commits change no input of
the layout. The recovery stage put 6,430 cells on a slower threshold
voltage (6,583 swaps in two rounds, 109 taken back in two checks of the
ends, a third finding none), and its electrical check found no pin over a
limit and no hold end missing:

.. code-block:: text

    recover: electrical check 1, 0 pins over a limit (0 of them ports or not found), 0 swaps taken back
    recover: 6430 cells on a slower threshold voltage
    recover: 0 hold ends miss, 0 slew, capacitance or fanout violations

``make recover-plants`` on run BF's ECO database, each plant stopping the
stage at its check:

.. code-block:: text

    recover-plants: hold: stage failed as it should, recover: 31852 hold ends miss, 0 slew, capacitance or fanout violations
    recover: electrical check 1, 189475 pins over a limit (401 of them ports or not found), 6406 swaps taken back
    recover-plants: slew: stage failed as it should, recover: 0 hold ends miss, 568425 slew, capacitance or fanout violations

The 401 pins that the take-back cannot place are ports.

.. list-table:: Run AW (power margin) and run BF, sign-off figures where not marked
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run AW
     - Run BF
   * - cells after synthesis (its own count); registers
     - 41,179; 8,692
     - 41,007; 8,696
   * - placed instances of the function; spares
     - 54,647; 54 groups, 918 cells
     - 54,221; 52 groups, 884 cells
   * - standard cells at the ``func`` peak; total
     - 16.930 mW; 30.71 mW
     - 16.704 mW; 30.49 mW
   * - setup, ``func`` SS; endpoints under 50 and 100 ps
     - +17.2 ps; 1,076 and 2,284
     - +16.0 ps; 1,010 and 2,023
   * - hold, FF
     - +7.9 ps
     - +13.6 ps
   * - SLVT share; hold buffers
     - 0.1%; 2.22%
     - 0.1%; 2.02%
   * - IR drop ``func``, VDD and VSS
     - 0.98%, 1.09%
     - 1.11%, 1.12%
   * - shift power (standard cells)
     - 7.20 mW (3.84 mW)
     - 7.13 mW (3.78 mW)
   * - macro clock lead (flow); port skew
     - 40.3 ps; 23.2 ps
     - 49.2 ps; 23.9 ps
   * - farthest register from a spare group; utilization
     - 29.4 um; 53.66%
     - 29.8 um; 53.56%

The worst setup path of run BF runs from ``res_ready`` to the result clock
gate (+16.0 ps), and the classes of ``make slack-report`` read: link
element fanout +20.2, fill port +21.7, multipliers +22.5, output
renormalization +26.3, accumulate loop +28.0, bank read +76.5 ps. The power
windows start 60 ns later than in release 1.4 (3,361 and 3,401 ns), since
``fill_ready`` rises one copy later after reset; ``make macro-power`` gives
the same macro power as before (0.39, 0.19 and 0.11 mW added).

Sign-off
--------

Run BF, both configurations whole with ``--record`` (``-j 12``), one after
the other:

.. code-block:: text

    SIGNOFF PASS dslash_tile: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS dslash_tile-shift: 31 passed; not applicable: antenna, levels, record

The goals read ``cell_power_mw`` 16.704 (at most 17.1) and
``lane_site_cycles`` 1728. ``frozen`` against release 1.4's rebuilt final
DEF: 4 of 4 items, 0 changes. Coverage 99.3% of lines (753 of 758) and 99.3%
of branches (265 of 267). Mutants: 29 of 30 over all modules and 19 of 20
in control logic; the survivors, 3 (a stuck reset term of ``res_valid``) and
101 (the link buffers' reset term), need a one-cycle ``rst_n``. Mutant 105,
the second-copy rule's flag stuck at 1, is caught by ``reset_config``. The
gate-level runs pass on the synthesized and the final netlist from three
random starts and from all ones, ``reset_config``'s power-up trial
included. The ``rtl`` check passes and rests 878 of 28,096 compare points
on random cycles. The drc check of the whole run judged 124 windows with no
marker.

``make final-checks`` passed: the floorplan (utilization 53.56% over the
L), the scan chains (24 of 355 to 367 flip-flops) and their simulation, the
reset simulation, the targets (shift edges at least 2.43 ns at SS and
2.45 ns at FF), the router's reports (0 defects, the 572 notch-edge pin
markers in each of the three), the spares (52 groups, 884 cells, the
farthest register 29.8 um from a group) and the bump sources. ``make
update-views``: every port at its DEF pin, the largest model-to-flat
difference 1.09 ps (0.74 ps in ``func``), LEF and pin list unchanged byte for
byte.

The drc check on run BF's GDS: the whole run's draw and seeds 1 to 12, each
run with ``--only drc``, seeds 1 to 6 side by side at one thread (``make
drc-draws SEEDS="1 2 3 4 5 6" THREADS=1``) and seeds 7 to 12 at two
(``THREADS=2``), tabulated by ``make drc-table``:

.. code-block:: text

    union: 354 of the 544 windows that hold layout (65.1%), 616 windows on the die, over 13 draws with 0 judged markers
    windows  class              count  signal_mm  signal_%  clock_mm  clock_%  cells_um2  cells_%
    judged   all                  354      483.2      88.6      19.3     97.4       7300     99.6
    undrawn  macro interior        36       13.0       2.4       0.1      0.7          0      0.0
    undrawn  macro edge            46       17.8       3.3       0.1      0.6          8      0.1
    undrawn  all                  190       62.1      11.4       0.5      2.6         26      0.4

So 11.4% of the signal wiring (30.8 mm of its 62.1 mm over or beside the
macros) lies in windows that no draw judged (run AW: 12.6%).

Rebuild
-------

Run BG: ``make signoff THREADS=8`` in a clean clone of commit ``52ece0c``
with the lock beside it, started beside the six drc draws. It rebuilt release
1.1 (``make base``, 702 s), release 1.2 (``make metal-eco``, 126 s), release
1.3 (827 s) and release 1.4 (698 s), each with its final DEF equal to its
release's, then the layout and its views, ran both sign-off runs and the
final checks, and exited 0 after 7,242 s:

.. code-block:: text

    SIGNOFF PASS dslash_tile: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS dslash_tile-shift: 32 passed; not applicable: antenna, levels

The final DEF is run BF's byte for byte (sha256 ``520393b3fc99...``), every
final check passed, and of the 135 figures of each report all but the RTL
simulation's run time equal run BF's. The lock and record checks apply
there, and pass.

What failed or went unchecked
-----------------------------

- The ``presetn`` bit of the configuration copy cannot be told apart at the
  ports with the present loop, so no test covers it.
- ``make port-compare`` fails against release 1.4 by design, since every
  ``clk`` reset ends one copy later. The values and order of 44 of 48
  interfaces match with the shift allowed, and the difference in
  ``reset_both`` was not traced.
- The power-up trial of ``reset_config`` did not fail on the old RTL in the
  simulator, so the fault at power-up is shown only by reasoning and by
  sign-off's gate-level runs from random starts, which pass on the mended
  RTL.
- Run BE was signed off in ``dslash_tile`` alone and not taken; only run BF
  was signed off in both configurations.
- The drc check judged 354 of the 544 windows that hold layout in thirteen
  draws; 11.4% of the signal wiring lies in windows that no draw judged.
- The bound of 20 ``pclk`` cycles from the end of ``rst_n`` alone to
  ``fill_ready`` is measured and printed by ``reset_config`` (at most 11.6
  cycles) but asserted only after both resets.
- Power excludes glitches, and the macro power rests on the specification's
  power per access, as before.
