# laypnr's tree for the top, sourced by flow/kokako_eq/cts.tcl; times in ps
# Without -max_skew laypnr spends skew on timing.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx12f_ASAP7_75t_SL -max_slew 50 -max_skew 20 -apply_ndr none
