# RELEASE 1.6 RESPIN
# Release 1.4's one-tap RTL implemented again from synthesis, on release 1.0's outline and pins. Read by the respin's
# stages, which are release 1.0's with the values below, and hashed into their stamps.

# FLOORPLAN
# Release 1.0's die, core and channel A, so that the SRAMs, the keep-outs, the corridor and all 478 pins land where
# release 1.0 has them. The layout check holds the starting utilization to at most the figure below.
RESPIN_FIXED_OUTLINE := 1790.54 1278.955 19.2 11.34 1752.48 1254.96
RESPIN_CHANNEL_A_HEIGHT := 597.24
RESPIN_START_UTILIZATION_MAX := 56

# CLOCK TREE
# Lead of the SRAM clock pins over the mean register arrival, in ns, derived by `make respin-sram-lead` from the kit's
# SRAM Liberty at the slow and fast corners: the largest fast-corner input hold, read at the SRAM clock pins'
# transitions below (release 1.0's final layout, slow and fast, ns), plus the 0.05 ns hold uncertainty, rounded up
# to 0.05 ns.
RESPIN_SRAM_CLOCK_SLEW := 0.07 0.03
RESPIN_SRAM_LEAD := 0.50

# SPARE ZONES
# No spare cluster in these, each NAME=X0,Y0,X1,Y1 in um, read by the spare stage and by the count per tile: the
# part of the playout SRAM's keep-out west of the macro with a margin of 150 um, the corridor as the floorplan draws
# it, and the west mouths of channels A (between the playout and segment SRAMs) and B (between the two table SRAMs).
# The mouths come from the level's first global route, of the placed layout before the spares (run respin-probe),
# by `make respin-mouth-zones`: the 4 x 4 gcell windows over 85% of the tracks left to signals next to each mouth,
# grown by one gcell. At 90%, channel B's mouth has no such window.
RESPIN_SPARE_ZONES := keep-out-west-of-the-playout-SRAM=813.20,273.94,987.20,712.28 \
	pass-through-corridor=168.52,11.34,537.16,1266.30 channel-A-mouth=900.0,410.4,1029.6,1173.6 \
	channel-B-mouth=1029.6,252.0,1094.4,316.8
RESPIN_MOUTH_SHARE := 0.85
