# Inputs of one gate that carry the same signal are timed one at a time, as
# the open timer and sign-off time them. laypnr times them as switching
# together by default, which read the engine's worst setup slack at SS 25 ps
# below the open timer's on the same SPEF.
set_joint_inputs 0
