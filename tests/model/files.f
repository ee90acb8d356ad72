../../model/mrc_model_pkg.sv
../../model/fakeram7_2048x39.sv
mrc_model_check.sv
