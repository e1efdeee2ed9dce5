Own checks on bad inputs
========================

Each check that the project writes was run once on a damaged input and seen to
fail, and passes on the real design.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - check
     - bad input
     - outcome
   * - ``make ci-flow`` log scan
     - ``set_input_delay`` on a port that does not exist, added to
       ``constraints/func.sdc``
     - exit 1, naming SDC-002 in the synthesis log and STA-0366 in the
       floorplan and placement logs
   * - ``scripts/check_floorplan.py``
     - ``u_bank3`` rotated to E in a copy of the placed DEF
     - exit 1, reporting the rotation, two macro overlaps and 2,518 cells
       inside halos
   * - ``scripts/check_scan.py``
     - two neighbouring cells of chain 7 swapped in the chain file; one cell
       moved from chain 0 to chain 6; chain 23 cut after the first stage of
       the clk reset synchronizer; 100 flops of group 3 moved onto the clock
       of group 0
     - exit 1 in each case, with wiring, group-leaving, first-stage and group
       size violations
   * - scan chain simulation (``tests/scan``)
     - the same swapped chain order
     - exit 1, a mismatch after the load of group 0
   * - ``make equiv``
     - one XOR2 of the placed netlist changed to XNOR2; the select inputs of a
       group clock multiplexer swapped
     - exit 2 (no answer, unmatched registers, naming the changed gate) and
       exit 1 (not equivalent, naming the multiplexer)
   * - model tests (``tests/test_model.py``)
     - a model that conjugates by 16-bit negation; a model without the rounding
       carry
     - 10 failures each
   * - testbench, ``cases`` run
     - a case file with one expected result word changed
     - BENCH FAIL
   * - four-state reset simulation (``make reset-sim``)
     - the reset of ``res_valid`` in the output stage removed in a copy of the
       RTL
     - exit 1, ``res_valid`` unknown in all 2,000 samples after the resets
   * - placed instance count (``scripts/check_targets.py``)
     - run F's final DEF, 59,573 placed instances
     - exit 1, outside 53,200 to 58,800
   * - bump feed points (``scripts/bump_sources.py``)
     - run G's final DEF, whose grid has one M9 stripe of each rail under a
       pad
     - exit 1, the VDD bump at (24.2, 24.2) has 1 M9 stripe of its net under
       its pad
   * - view consistency (``scripts/check_views.py``)
     - a LEF with the ``fill_valid`` pin moved by 0.08 um; a func SS Liberty
       with one setup value changed by 10 ps; a Liberty deleted; a bad Liberty
       statement; a reason comment deleted from an SDC view
     - exit 1 in each case, naming the pin, the arc, the missing file, the
       line and the lost reason
   * - pin order (``scripts/pin_order.py``)
     - DEFs cut from run G's with a pin moved off the edge, a PINS entry
       deleted, a pin without its shape and an unknown keyword
     - exit 1 in each case, and no file written
   * - IR map (``scripts/ir_map.py``)
     - a voltage file with an unreadable line
     - exit 1, naming the line
   * - DRC marker picture (``scripts/drc_marker_picture.py``)
     - a marker outside the die
     - exit 1, no shape at the marker
   * - router report classes (``scripts/route_report.py``)
     - release 1.0's post-fill router report, with its markers at the
       back-to-back macros
     - exit 1, 1,977 defects at a macro beside 572 boundary pin markers
   * - synchronizer comparison (``scripts/check_scan.py --synthesized``)
     - release 1.0's final netlist against its synthesized netlist
     - exit 1, a hold buffer beside the inverter between the first two stages
       of ``u_rst_sync_clk``, and 3 synchronizers without cells between their
       stages against 4 synthesized
   * - spare listing (``scripts/spares.py``)
     - the placed DEF, before the spare stage; a copy of the final DEF with one
       spare cell deleted, one moved by 40 um, and all groups but one removed
     - exit 1 in each case: no spare cells, a group short of a kind, a group
       spread 37.5 um from its centre, a register 288.6 um from every group
   * - scan check, spare flip-flops
     - a netlist with one spare flip-flop renamed away from ``spare_``
     - exit 1, one flop that is no scan flop
   * - drc draws (``scripts/drc_draws.py``)
     - a draw without its report, a truncated report, a draw whose drc check
       failed, a draw of another GDS, a cut count unlike the note, two cuts
       in one window, a marker outside the placed windows. The table writer
       was given a row as one string, and a record table with a row moved
       past its column.
     - exit 1 in each case, and a FAIL naming the row from the table writer
