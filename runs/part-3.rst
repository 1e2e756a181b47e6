part-3: the alpha channel and the tied part number
==================================================

Two changes of the constraints (a driving cell on the clock port, and a
``set_max_delay`` bound in place of a false path from ``part_id``) left the
placed partition at -0.47 ns after global placement and -1.44 ns after
detailed placement (TNS -73.7 ns). Two causes showed in the reports.

The bound from ``part_id`` counted its 4.47 ns input delay as well::

   4.47    4.48 ^ part_id[0] (in)
   ...     part_id[0] -> u_inner.group_q[1][1][1]$_DFF_P_

``part_id`` is tied at the top, so it now has a plain input delay of 0.1 ns
and no exception. Sign-off needs a port entry ``part_id*`` with
``input_ns = [0.1, 0.1]`` in the partition's configuration for this.

The worst path after global placement ran from the upper alpha macro's read
data across the die to a BIST read register::

   0.29 pF  5.72 ns  u_outer_alpha_mem.u_macro/A_DOUT[0]
   1.47 ns           rebuffer4303/Y (sg13g2_inv_2)
   -0.47 ns slack    u_bist.u_bist_outer.read_data[0]$_DFF_PE_/D

The two alpha macros face each other across one channel, which held 60.48 um
with 10 um halos. Three runs of the same netlist compared the channel:

=========  ===========  =====  =====================  ===============
Run        Channel (um) Halo   Worst setup (ns)       Worst hold (ns)
=========  ===========  =====  =====================  ===============
part-3     60.48        10     -0.467                 -0.33
exp-h5     60.48        5      -0.341                 -0.36
exp-ch80   80.64        5      -0.097                 -0.52
exp-ch100  100.8        5      +0.018                 -0.47
=========  ===========  =====  =====================  ===============

The flow now uses a 100.8 um channel and 5 um halos. The channel's cost is
core height only: the core is still sized from the cell area.
