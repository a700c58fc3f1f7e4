# Bad input for the frozen checks: sync_n_o[7] one M5 track (48 nm) east in the DEF of 1.0's die and pins
/^    - sync_n_o\[7\] /,/ FIXED / s/FIXED ( 187452 146838 ) N ;/FIXED ( 187500 146838 ) N ;/
