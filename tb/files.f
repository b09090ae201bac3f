tb/adu_ref_pkg.sv
tb/adu_link_pkg.sv
tb/adu_port_pkg.sv
tb/adu_ahb_master.sv
tb/adu_tb.sv
