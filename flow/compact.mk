# allier_ecm compact derivative

# Outline
# The outline was derived from the release 1.1 netlist at 62% and is frozen since, so that the keep-out,
# the bump columns, the SRAM blocks between them and the pins stay where chip integration has them.
export CORE_TARGET_UTILIZATION = 0.62
export FROZEN_DIE_SIZE = 195.372 139.590
export FROZEN_UTILIZATION = 0.651
export DIE_AREA_LIMIT = 28000

# Macros
# Each matcher SRAM block is centred between a VDD and a VSS bump column of the chip's 50 um pattern,
# because on this die the pattern would otherwise leave one net's columns 22 to 28 um from a block.
export BUMP_PITCH = 50

# Placement
# The placer needs a density of at least 0.616 in this core, above the base's 0.60.
export PLACE_DENSITY = 0.65
