# ----------------------------------------------------------------------
# clock.tcl   Clock tree settings
# ----------------------------------------------------------------------

set clock_root_buffer  BUFx12f_ASAP7_75t_L
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_setup_margin 10
set hold_margin        10
