Release 1.0 (run M)
===================

Run M is ``make signoff THREADS=12`` from a clean checkout of ``6fc0150``, the
commit whose README gives run L's figures. It builds the layout to GDS, runs
both sign-off configurations whole, then ``make final-checks`` and ``make
views``. Its final DEF is identical to run L's, so every figure below equals
the README's, and the record check compared run M with ``runs/signoff.csv``
(20 of 20 items each).

::

    SIGNOFF PASS dslash_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dslash_tile-shift: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    check_targets: pass
    check_views: PASS

The lock check is not applicable in a checkout that has no lock folder beside
it, so the copy of the locked limits was compared in the working repository
with ``signoff lock``, which passed (no locked file missing or changed).

Both configurations were then run again on run M's layout with ``signoff run
... --release``, which admits nothing open, one after the other (14 threads,
about 17 and 19 minutes)::

    SIGNOFF PASS dslash_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dslash_tile-shift: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Each report gives release true and no check left unrun.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - README (run L)
     - Run M
   * - Setup, worst, SS
     - +29.8 ps
     - +29.8 ps
   * - Hold, worst, FF
     - +14.8 ps
     - +14.8 ps
   * - Power ``func`` / ``shift``
     - 28.2 mW / 7.1 mW
     - 28.2 mW / 7.1 mW
   * - IR drop ``func`` / ``shift``
     - 1.11% / 0.25%
     - 1.11% / 0.25%
   * - Placed instances
     - 56,570
     - 56,570
