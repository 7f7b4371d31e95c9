tb/models/fakeram7_64x256.v
tb/models/fakeram_256x128.v
tb/scan_shift/scan_shift_tb.sv
