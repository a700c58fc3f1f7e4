# Result gate of the sequencer held open
s/\.enable  (results_open),/.enable  (1'b1),/
