part-signoff-2: the partition with its pins at the pin corner
=============================================================

The partition's pins moved into one run per interface near the pin corner,
and its abstract leaves TopMetal1 open (run top_route-2). The partition was
rebuilt from a clean checkout of that commit through the GDS, signed off,
repaired by the ECO stage on sign-off's parasitics, and signed off again.

The layout straight from the flow failed two checks:

::

    FAIL  slack        60 of 63 items passed
            fail hold/func/fast_1p32V_m40C: -0.000123 ns (at least 0), u_llr.input_data[3]$_DFFE_PP_/Q
                 to u_llr_mem.u_macro/A_DIN[3]; 1 of 8192 endpoints miss
    FAIL  record       13 of 15 items passed
            fail setup_slack_ns: 0.4888, recorded as 0.69295 (within 0.167)

The hold miss is the one the flow's own post-route repair leaves at an SRAM
data input (see part-signoff-1); the ECO round cleared it. The record moved
because the pins moved; the ECO layout's run recorded the new figures.

::

    SIGNOFF PASS sccc_part: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record

===============================  ==================  ==================
Figure                           part-signoff-1      part-signoff-2
                                 (pins along edges)  (pins at corner)
===============================  ==================  ==================
Setup slack, slow (ns)           +0.693              +0.486
Hold slack, fast (ns)            +0.131              +0.133
IR drop (% of 1.2 V)             0.250               0.282
Cell area (um2)                  456,748             459,328
Utilization (%)                  58.2                58.4
Wire length (um)                 1,477,508           1,603,349
Clock skew (ps)                  79                  104
Power, workload (mW)             39.5                40.3
Coverage, lines / branches (%)   --                  99.4 / 98.3
Mutants, all / control (%)       --                  96.7 / 85.0
===============================  ==================  ==================

The longer wires come from the pins gathered at one corner. Not checked
here: the stricter antenna deck on nets crossing the partition edge, and
timing of the partition inside the top, which is not routed.
