# decap cells go in before detailed routing, where the drop of the routed
# grid is worst, so the router sees them and Metal1 stays clean. The
# capacitances are the cells' gate areas (1.42 and 2.84 um2) at about 13 fF/um2
set_pdnsim_net_voltage -net VDD -voltage 1.2
analyze_power_grid -net VDD
insert_decap -target_cap $::env(TOP_DECAP_PF) -cells {sg13g2_decap_8 0.037 sg13g2_decap_4 0.018} -net VDD
global_connect
