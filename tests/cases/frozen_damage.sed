# Bad input for the frozen checks: sync_n_o[7] one M5 track (48 nm) east in the DEF of 1.0's die and pins
/^    - sync_n_o\[7\] /,/ FIXED / s/FIXED ( 187452 146838 ) N ;/FIXED ( 187500 146838 ) N ;/
# and the correlation SRAM unmirrored
s/- u_corr\/u_macro fakeregfile_64x64 + FIXED ( 250560 116688 ) FN ;/- u_corr\/u_macro fakeregfile_64x64 + FIXED ( 250560 116688 ) N ;/
