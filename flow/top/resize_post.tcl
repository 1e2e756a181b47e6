# The top's paths are mostly wires across the L between partitions, banks and ports. Setup is
# repaired here already, so the placed slack judges the floorplan rather than missing buffers.
repair_timing -setup -setup_margin 0.0 -max_passes 5
