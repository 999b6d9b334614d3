# Taps and power grid stage

source flow/lib/common.tcl
read_stage scan

# Cut the rows around the macros and place well taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell

# Build the grid
source $block_dir/pdn.tcl
check_power_grid -net VPWR
check_power_grid -net VGND

write_stage pdn
