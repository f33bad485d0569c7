s/fetch_valid_q <= lookup_valid & ~rst_q;/fetch_valid_q <= lookup_valid;/
s/group <= {assembly, llr_low};/group <= {assembly, llr_high};/
