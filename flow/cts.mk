# Clock tree settings of orxeq

# SLVT buffers with BUFx12 at the roots and clusters of up to 30 sinks keep the trees as short as
# they go here, 50 ps shorter than LVT. The SLVT count stays small because the larger clusters need
# about 650 tree buffers instead of 2,300. Timing repair runs in the post hook, after the SRAMs join
# the tree and the roots are padded.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
                  -root_buf BUFx12_ASAP7_75t_SL \
                  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(ORXEQ_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(ORXEQ_FLOW)/cts_post.tcl
