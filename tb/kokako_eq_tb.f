rtl/eq_pkg.sv
-y rtl
+libext+.sv
models/fakeram7_64x256.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/kokako_eq_tb.sv
