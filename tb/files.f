model/serow_model.sv
+incdir+tb
tb/serow_tb.sv
