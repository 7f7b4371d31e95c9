tb/models/ICGx1_ASAP7_75t_R.v
tb/models/fakeram7_64x256.v
tb/models/fakeram_256x128.v
tb/reset_x/reset_x_tb.sv
