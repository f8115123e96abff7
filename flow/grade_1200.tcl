# Layout settings of the 1.2 GHz grade, over those of flow/settings.tcl

# Timing repair
# The grade's bank paths are asked to keep 200 ps at SS, so they keep 250 ps at the tree stage and at global
# routing, 50 ps over it as the block's keep over its 400 ps. The other margins are the block's, which the
# grade's own stage losses bear out (see the specification's Threshold voltage section).
set bank_setup_margin 250
