# ==============================================================================
# tapcell.tcl               Macro keep-outs and well taps
# ==============================================================================

# Rows stop 10 um short of the macros' east and west faces, where the address
# and control pins escape on met3, and 5 um short of the north and south
# faces. The port 1 capture registers can then still sit close to dout1.
set halo_x 10.0
set halo_y 5.0

# Well taps
tapcell \
  -distance       14 \
  -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x   $halo_x \
  -halo_width_y   $halo_y
