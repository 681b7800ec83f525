# Rows and keep-outs around the banks

# Rows stop 10 um short of every macro, which keeps cells off the macros'
# pin edges and leaves room for the pin escapes.
set keep_out 10.0
cut_rows -halo_width_x $keep_out -halo_width_y $keep_out
