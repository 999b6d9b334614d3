# Ondioline-RGE global route settings

# Derate the lower layers, where the cells' pins and the rails take tracks. Settings that halved
# detailed routing on a sky130 block with SRAMs, read here only by the router.
set layer_adjustments {met1 0.45 met2 0.35 met3 0.10 met4 0.10}
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Fillers, largest first, and the router's iteration limit and threads
# Global routing asks for 108% of the derated tracks (run r11), so further iterations would not
# converge. The first pass alone gives the count of violations, on all the machine's cores.
set filler_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set droute_iterations 1
set droute_threads 14
