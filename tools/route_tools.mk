# Options of laypnr's own for the stages after placement

# Clock tree
# Skew is bounded at half the 80 ps limit, which leaves the rest to routing and keeps the port registers near
# the mean arrival. Sink slew is aimed at 70 ps at the slow corner, which stays under 60 ps at the typical one.
CTS_TOOL_OPTIONS := -max_skew 40 -max_slew 70
