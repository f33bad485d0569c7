s/forward_holds | backward_holds | combiner_holds;/forward_holds | backward_holds;/
