Top global route (top-1 to top-4, top-early-1)
==============================================

The top placed and built its clock trunk along the middle channel, but global routing overflowed. The overflow
is almost all horizontal and in the 12 um middle channel (3,169 of 3,348 reported gcells lie between y = 110 and
130 um):

=========================================================== ==================== ===========
run                                                         overflowing gcells   WNS (ps)
=========================================================== ==================== ===========
west end 8 um, no blockages                                 10,113
soft blockages in the vertical channels and east margin     6,104
west end 12 um, north strip 20 um (top-1)                   3,325                -23.2
same, after the clock tree's hold repair (top-2)            4,040                -47.7
routing reserve 5% instead of 25% (top-3)                   507                  -64.1
routing reserve 0%                                          61                   -34.3
=========================================================== ==================== ===========

The channel carries the logic that gathers from all eight slices (resolution, the fill-race compare, the array
broadcast) and, after the tree, about 4,700 hold buffers. The hold buffers follow from the top's registers being
clocked about 150 ps after the slice pins to match the slices' own insertion delay, against port minimum delays
of zero. At a 5% reserve the router reports that every remaining gcell edge still has free tracks (GRT-9010); at
no reserve, 87 edges have more wires than tracks. The channel cannot be widened, since the specification caps
channels at 12 um. Lines of attack that remain: fewer hold buffers (a smaller top-to-slice clock offset where
the hold paths are, or hold fixing at the slice inputs), and moving the gathering logic's registers into the
strips. The top has no detailed route, GDS or sign-off run yet.

A detailed route was tried on the global route without reserve (top-4), to learn whether the 61 gcells over
their tracks could be absorbed. The router went from 22,941 violations to 7,778 in eight iterations and was
stopped as not converging; its database was not kept. An early sign-off run on the placed top with the slice's
timing views (top-early-1) passed lock, placement, exceptions, constrained and sdc in every mode and corner.
