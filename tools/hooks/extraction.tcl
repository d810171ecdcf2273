# The router's extractor reads nets under 1 fF about 24% heavier than
# sign-off's, and nets over 20 fF 1.5%. About half of that is the detailed
# router's metal patches and the metal of vias, which sign-off's extractor
# leaves out, and no option leaves them out here, so the slow corner's factor
# is fitted: 1.075 put the worst setup of both modes within 50 ps of
# sign-off's on a routed 1.4 trial at 6.666 ns (functional 49 ps under, shift
# 48 ps over). One factor cannot narrow that further, since the functional
# paths run through shorter nets.
dict set extraction_scales slow 1.075
