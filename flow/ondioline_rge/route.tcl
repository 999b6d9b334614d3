# Ondioline-RGE global route settings

# Derate the lower layers, where the cells' pins and the rails take tracks. Settings that halved
# detailed routing on a sky130 block with SRAMs, read here only by the router.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
