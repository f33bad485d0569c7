# The layout tool's tree builder takes the skew bound directly.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_skew_limit -apply_ndr none
