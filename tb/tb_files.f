tb/isl_ref_pkg.sv
tb/isl_link_tb.sv
tb/models/ICGx1_ASAP7_75t_R.v
tb/models/fakeram7_64x256.v
tb/models/fakeram_256x128.v
