# global route capacity
# The stock reserve of a quarter of each layer overflowed on M2 and M4 beside
# the probe and link pins and at the mouths of the capture pin channels, where
# the detailed router then closed every wire. M2 and M3, which pin access crowds
# most, kept a fifth in reserve, but with the hold padding of the ports two edges
# among the condition units came out a track over that reserve with free tracks
# left, so M2 and M3 keep 18%. M4 keeps a tenth. Over the capture rows M6 is the
# only horizontal layer, and with any reserve there one edge above the rows came
# out a track short, so M6 keeps none and M5 and M7 a twentieth.
set_global_routing_layer_adjustment M2-M3 0.18
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.05

# reports of an earlier run would count in the overflow check after this stage
file delete {*}[glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt]

# hold delay cells, as after the clock tree
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
