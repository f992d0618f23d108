# Hand-off Liberty views: laypnr's settings for write_timing_model

# laypnr times the inputs of a gate that carry one signal as switching together unless told otherwise. Sign-off
# and the read-back's flat timing take them one at a time, so the views are written the same way and give the
# block's own timing at a top.
set_joint_inputs 0
