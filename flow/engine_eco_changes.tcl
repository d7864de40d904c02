# Engine ECO change list

# Trial: an inverter pair from cluster 5 into the D net of walker 1's
# alloc_wait flop, 4 um away, where setup has 191 ps and hold 59 ps to spare.
# The function stays the same.
use_spare spare_5_8 A _21032_ Y eco_alloc_wait_0
use_spare spare_5_9 A eco_alloc_wait_0 Y eco_alloc_wait_1
move_load {g_walker\[1\].u_walker.alloc_wait$_SDFF_PP0_} D eco_alloc_wait_1
