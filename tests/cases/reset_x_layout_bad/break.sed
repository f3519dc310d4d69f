# The reset synchronizer's first stage loads an undriven net in place of its tie
/u_reset_sync\.first_stage\$_DFF_PN0_ /,/;/ s/\.D([^)]*)/.D(reset_x_layout_bad_open)/
