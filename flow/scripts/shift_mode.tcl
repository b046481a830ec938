# Shift mode beside the functional one
# Repair then also holds the scan chains, and the crossings that shift mode times on clk_scan, to
# hold at both corners. Naming a first mode drops what the unnamed one holds, so the functional
# constraints are read again under their own name, after the tree.
set ::clock_tree_built 1
read_sdc -mode func $::env(LAYOUT_SDC)
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode shift $::env(LAYOUT_SHIFT_SDC)
set_mode func
