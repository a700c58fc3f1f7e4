# Lag stage gate of the sequencer held open
s/\.enable  (segment_valid),/.enable  (1'b1),/
