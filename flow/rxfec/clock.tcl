# rxfec clock trees
#
# The clock gates are instances in the netlist (decoder, update, bank
# control, column pass and the group gates), placed by the placer next to
# their registers. The builder makes one tree from each clock port to the
# gates and leaf registers, and a tree below each gate, balanced together
# so that gated and free leaves see the same insertion delay.
#
# The kit's Liberty limits every output to a fanout of 8, which binds the
# tree too, so leaf clusters hold at most 8 sinks.
#
# The tree's nets get no non-default rule. With the builder's rules on,
# global routing took them off again net by net to relieve congestion and
# restarted each time, and never finished.

clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance \
    -apply_ndr none \
    -repair_clock_nets

