rtl/prf_pkg.sv
tb/prf_sim_pkg.sv
tb/prf_tb_pkg.sv
tb/models/asap7_icg.sv
-y rtl
-y tb/models
+libext+.sv
tb/prf_power_tb.sv
