# laypnr's timer settings for the hand-off timing views, sourced by
# flow/handoff/view.tcl before write_timing_model
# laypnr times the inputs of a gate that share one net as switching together,
# which OpenSTA and a chip's timer don't: an AO332x1 with B2 and B3 on one net
# read 17.7 ps where OpenSTA reads 33.9 ps. The views take them one by one.
set_joint_inputs 0
