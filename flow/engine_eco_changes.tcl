# Engine ECO change list

# Trial: an inverter pair from cluster 5 into the D net of walker 1's
# alloc_wait flop, 11 um away, where setup has 240 ps and hold 51 ps to spare.
# The function stays the same.
# Take the D net from the flop's pin, because synthesis numbers its nets anew
# on every run and a stale number would create a net without a driver.
set alloc_wait {g_walker\[1\].u_walker.alloc_wait$_SDFF_PP0_}
set alloc_wait_d [[[[[ord::get_db_block] findInst $alloc_wait] findITerm D] getNet] getName]
use_spare spare_5_8 A $alloc_wait_d Y eco_alloc_wait_0
use_spare spare_5_9 A eco_alloc_wait_0 Y eco_alloc_wait_1
move_load $alloc_wait D eco_alloc_wait_1
