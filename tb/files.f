+incdir+tb
+libext+.v
-y macros
-y rtl/lib
-y rtl/unpack
-y rtl/top
model/mcs_model_pkg.sv
tb/mcs_tb_pkg.sv
tb/mcs_tb.sv
