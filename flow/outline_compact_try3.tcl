# Tree experiment 3: experiment 1 with every leaf of registers judged against
# the mean, leaf buffers and gate copies resized toward it (tree step only)
source [file join [file dirname [info script]] outline_compact_try1.tcl]
set copy_sizes_restored {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL}
set leaf_balance_all 1
set leaf_resize_cells {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
  BUFx16f_ASAP7_75t_SL}
set copy_resize_cells {ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx5p33DC_ASAP7_75t_SL
  ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}
