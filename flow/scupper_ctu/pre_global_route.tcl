# Global routing reserves

# Every wire between the halves of the band crosses the junction on M2, M4
# and M6, the only horizontal layers under the slices' keep-out. About 2,500
# nets cross there, against some 2,600 tracks that the stock reserve of a
# quarter leaves. Cell pins are on M1 and reached over M2 and M3, which keep
# that reserve. M4 to M7 carry only the pins of the memories and slices, so
# they keep a tenth.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
