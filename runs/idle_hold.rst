STATUS idle with results held (runs BH and BI)
==============================================

A one-line fault of the output stage passed every bench run: joining its
empty term with an OR after the first stages,

.. code-block:: systemverilog

   assign empty = !(|pick) && !a_valid && !b_valid || !c_valid && !d_valid
                  && fifo_count == '0 && !res_valid && !res_fire;

lets STATUS.idle read 1 while the last lane group of a lone site waits in
the later stages, the fifo and the result register. The Tile interface
defines idle as "no site is accepted and the output stage is empty", so the
fault is seen at the ports. No RTL was changed. The bench gained a test that
reads STATUS in that state, and the fault is planted in the sign-off's
faults check (``tests/faults/output_empty_or.patch``), so that the check
fails if the bench stops catching it.

Test
----

``last_group_hold`` runs three lone sites, one at a time. For each, it pulls
``res_ready`` low once the result port offers one of the first results of
the site's last group, then reads STATUS for 30 ``pclk`` cycles (45 reads in
all), releases ``res_ready``, lets the results drain, and checks the settled
STATUS. It is chained after ``stalls``, the run that already holds the
result port, so the bench stays at twelve runs.

The bench's idle check alone did not reach that state. It judged idle only
once the bench's busy state had been unchanged for 1,000 ``clk`` cycles,
which, counted from the SITE command, covered the whole hold. It now also
judges idle once that state is more than 13 ``pclk`` cycles old, one cycle
past the age bound of the STATUS fields. The 1,000-cycle condition stays
beside it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Bench
     - RTL as committed
     - RTL with the fault
   * - before (commit ``6fcc5eb``, twelve runs)
     - all pass
     - all pass
   * - after (commit ``80860e3``, twelve runs)
     - all pass
     - ``stalls+last_group_hold`` fails, the other eleven pass

The first failure on the faulty RTL (the quick runs above, in the project's
simulator)::

   ERROR at 15503.370 ns: STATUS.idle is 1 while 1 sites have results still to leave the result port

Runs
----

Run BH: ``signoff run`` of ``dslash_tile`` with ``--only
lock,design,bench,coverage,mutants,faults`` on commit ``80860e3`` (the layout
of run BF rebuilt by ``make gds THREADS=8``, final DEF sha256
``520393b3fc99...``, byte for byte). Every run of the bench passed (8.8 s of
RTL simulation in all). The faults check caught all four planted faults::

   output_empty_or: caught by bench:run/test=stalls+last_group_hold: BENCH FAIL,
   after: ERROR at 15513.370 ns: STATUS.idle is 1 while 1 sites have results
   still to leave the result port

Coverage stayed at 99.34% of lines (753 of 758) and 99.25% of branches (265
of 267), and the mutants at 29 of 30 and 19 of 20, with the same survivors
(3 and 101, each only under a one-cycle ``rst_n``).

Run BI, in a build folder that started empty: ``make gds THREADS=8`` of
commit ``6fcc5eb``'s layout inputs, which the later commits leave unchanged,
beside ``make release-1.4 release-1.3`` (943 s and 924 s), then ``make
signoff THREADS=8`` on commit ``c7c8994``. It rebuilt release 1.1 (748 s)
and 1.2 (177 s), each final DEF equal to its release's, and ran synthesis
again, because the activity dump that prices it reads the bench; the netlist
came out the same, so no later stage reran, and the final DEF is run BF's
(sha256 ``520393b3fc99...``). The views stayed within 1.09 ps of the flat
timing, both configurations were signed off whole, and every final check
passed, exit 0 in 5,570 s::

   SIGNOFF PASS dslash_tile: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS dslash_tile-shift: 32 passed; not applicable: antenna, levels

Every recorded figure equals run BF's (record check, 21 of 21), with 16.704
mW in the standard cells, setup +16.0 ps and hold +13.6 ps. The gate-level
runs of the bench, the new test among them, pass on both netlists from three
random starts and from all ones, the faults check catches all four faults in
both configurations, and the bench's twelve runs take 8.7 s of RTL
simulation together.

Open
----

- The bench judges ``bad_beat`` and ``sites_done`` only once their last
  change is 1,000 ``clk`` cycles old, not at the 12-``pclk`` age bound, so a
  fault that delays either within that window would pass.
- After either reset the bench ignores STATUS for 1,000 ``clk`` cycles,
  while the Tile interface allows STATUS to read 0 for at most 12 ``pclk``
  cycles after ``presetn``.
- The new test holds the last group of a lone site. A held group behind
  which another site is queued keeps idle at 0 by the accepted site as well,
  so it does not test the output stage's term.
