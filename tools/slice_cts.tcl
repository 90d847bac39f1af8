# laypnr's tree for the slice, sourced by flow/eq_slice/cts.tcl; times in ps
# Without -max_skew laypnr spends skew on timing. The bound keeps the port
# registers within 30 ps of the mean arrival, and the slew aim leaves the
# clock pins under 60 ps at the typical corner.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx12f_ASAP7_75t_SL -max_slew 50 -max_skew 20 -apply_ndr none
