read_db $::env(STAGE_DB)
write_def $::env(STAGE_OUT).def
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(STAGE_OUT).v
