# Global routing reserves

source $::env(PROJECT_ROOT)/flow/ctu_slice/padding.tcl

# The read data and the merged words cross bank set B on M6, the only free
# horizontal layer over a bank, where the M6 straps already take a fifth of
# the tracks. The stock reserve of a quarter on every layer made those gcells
# overflow while the detailed router still found room, so M5 and M6, which
# hold no cell pins, keep a smaller reserve.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M6 0.10
