s/^\(    - \)spare_egress/\1unused_egress/
