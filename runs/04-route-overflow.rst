Run 04: global-route overflow at the macro corners
==================================================

Run 03 routed clean (no router violation, no antenna), but its global route
ended with 3 tracks of overflow on 3 gcell edges, none of them short of real
tracks, so detailed routing started from a global route that was not free of
overflow. The congestion report placed the edges at two inner macro corners::

    comment: capacity:18 usage:19 congestion:1
    bbox = (784.8000, 201.6000) - (792.0000, 208.8000)     sample bank 0, north-east corner
    comment: capacity:4 usage:5 congestion:1
    bbox = (1411.2000, 799.2000) - (1418.4000, 806.4000)   combined memory, north-west corner

At both, the halo corner meets the supply via stacks and the pins of the cells
packed against the halo. The Metal2 and Metal3 adjustments (0.65 and 0.5) had
been set to save detailed-routing time, which is not the limit here (the route
stage takes about 6 s).

Each attempt ran from synthesis to the final stage in a build of its own.

======= =================================================== ============= ========= ==========
Attempt Change                                              GR overflow   WNS slow  Hold fast
======= =================================================== ============= ========= ==========
run 03  none                                                3 tracks      +0.473    +0.049
a       partial blockage (30%) of 30 um at each inner       1 track,      +0.355    +0.021
        macro corner                                        mid-core
b       a, with Metal2 0.5 and Metal3 0.4                   0             +0.360    -0.000
c       b, with a hold margin of 0.12 ns                    1 track       +0.343    +0.036
d       a, with Metal2 0.45, Metal3 0.35, hold margin 0.12  0             +0.341    +0.035
======= =================================================== ============= ========= ==========

Slacks in ns are the flow's own routed figures with extracted parasitics; the
sign-off reads hold about 20 ps higher. The corner blockages cured the two
corners, and the remaining overflow moved with placement to gcells where
Metal2 kept only 35% of its tracks, so the lower adjustments are the fix for
it. Attempt b lost hold at the fast corner into the sample banks' data
inputs, which the larger hold margin of c and d restores. Attempt d is taken
into the flow; run 05 is its sign-off.
