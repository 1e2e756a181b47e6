# TopMetal1 supply straps, shared by the partitions and the top. Counted from
# a block's lower left corner, VSS straps are centred at (n + 1/4) pitches and
# VDD straps at (n + 3/4) pitches. A partition is (n + 1/2) pitches wide, so a
# copy placed mirrored about the y axis keeps every strap on this grid.
export GRID_STRAP_PITCH ?= 100.32
export GRID_STRAP_WIDTH ?= 12.0
export GRID_STRAP_LAYER ?= TopMetal1
