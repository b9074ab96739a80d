# ----------------------------------------------------------------------
# scan.tcl   Scan settings
# ----------------------------------------------------------------------

set scan_swap {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set scan_core_chains 15
set scan_port_chain  15
set scan_en_buffer   BUFx6f_ASAP7_75t_L
set scan_en_fanout   24
set scan_load_buffer BUFx2_ASAP7_75t_L

# Synchronizer flops, by instance name, that take the given flavour's cell
# after the scan swap; none in 1.0
set synchronizer_flops   {}
set synchronizer_flavour SL
