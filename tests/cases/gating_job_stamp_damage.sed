# Job stamp gate of the sequencer held open
s/\.enable  (take_pair),/.enable  (1'b1),/
