# The layout tool's tree builder takes the skew bound, the sink clusters and
# the slew aim at the registers directly.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -max_slew $clock_sink_slew \
    -max_skew $clock_skew_limit -apply_ndr none
