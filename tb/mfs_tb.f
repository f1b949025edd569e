tb/mfs_ecc.sv
tb/mfs_model.sv
tb/mfs_sequence.sv
tb/mfs_channel.sv
tb/mfs_upstream.sv
tb/mfs_tb.sv
