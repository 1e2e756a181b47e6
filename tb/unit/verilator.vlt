`verilator_config
lint_off -rule WIDTHEXPAND -file "*/RM_IHPSG13_2P_512x16_c2_bm_bist.v"
lint_off -rule WIDTHTRUNC -file "*/RM_IHPSG13_2P_512x16_c2_bm_bist.v"
lint_off -rule SPECIFYIGN -file "*/sg13g2_stdcell.v"
