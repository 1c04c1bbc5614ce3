# allier_ecm compact derivative

# Outline
# The derivative's outline is derived from the frozen netlist at its own utilization, not frozen by size.
# At 62% the die comes out near 195 x 140 um, under the derivative's 28,000 um2.
export CORE_TARGET_UTILIZATION = 0.62
export FROZEN_DIE_SIZE =
export DIE_AREA_LIMIT = 28000

# Macros
# Each matcher SRAM block is centred between a VDD and a VSS bump column of the chip's 50 um pattern,
# because on this die the pattern would otherwise leave one net's columns 22 to 28 um from a block.
export BUMP_PITCH = 50

# Placement
# The placer needs a density of at least 0.616 in this core, above the base's 0.60.
export PLACE_DENSITY = 0.65
