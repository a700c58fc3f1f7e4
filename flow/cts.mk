# Clock tree settings of orxeq

# SLVT buffers with BUFx12 at the roots are 50 ps faster than LVT. Leaf clusters of up to 26 sinks
# within 45 um keep the clock slew at the typical corner under sign-off's 60 ps, where clusters of 30
# within 60 um reached 70 ps after routing. Timing repair runs in the post hook, after the clock gates
# are fed again, the SRAMs join the tree and the roots are padded.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size 26 -sink_clustering_max_diameter 45 \
                  -root_buf BUFx12_ASAP7_75t_SL \
                  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(ORXEQ_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(ORXEQ_FLOW)/cts_post.tcl
