# Floorplan case: the outline that counted 46% of the cells over the core less the macros
# That count gave 86% by the tools' count of cells and macros, with channels near 80 um, which the
# floorplan check must fail.
set utilization 0.86
set channel_widths {80.0 80.0 80.0 80.0}
