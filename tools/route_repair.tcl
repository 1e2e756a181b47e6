# post-route hook of the place-and-route flow: laypnr's repair on extracted
# wires, which routes and extracts again and undoes a round that loses
repair_routed_timing -setup_margin $::env(PART_SETUP_MARGIN) -hold_margin $::env(PART_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PART_RCX_RULES)]
