# Ondioline-RGE global route settings

# Derate the lower layers, where the cells' pins and the rails take tracks
# The settings, in the flow settings, halved detailed routing on a sky130 block with SRAMs, and are
# read here only by the router.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Fillers, largest first, and the router's iteration limit and threads
# The router stops as soon as no violation is left, so the limit only ends a run that does not
# converge. In run r47 passes 9 to 21 held between 897 and 965 violations, all at the SRAM pins,
# so passes beyond 16 only repeat them.
set filler_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set droute_iterations 16
set droute_threads 14
