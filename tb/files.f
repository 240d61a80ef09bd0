tb/mif_ref_pkg.sv
tb/sdram_model.sv
tb/adrastea_mif_tb.sv
