# the router's own options that the layout scripts use, behind procedures of the flow's own names, so that the
# scripts keep to OpenROAD's commands; tools/tools.mk names this file to every layout stage (LAYOUT_HOOKS)

# setup repair that changes the cells of failing paths alone
# without -few_cells the router sizes every cell together before detailed routing, also where no end fails: at the
# tree stage of run AO that changed 6,922 cells (5,254 to another threshold voltage) for 24 failing ends, and on the
# global routes 4,950 cells (4,074 threshold voltage swaps, 1,245 of them to SLVT) with no end failing (record
# "Power margin", section Where the power went)
proc repair_failing_setup {args} {
    repair_timing -setup -few_cells {*}$args
}
