# FLOORPLAN
export ICU_ASPECT_RATIO   = 1.25
export ICU_UTILIZATION    = 0.46
# Placed cell area with taps over synthesized cell area, which covers the scan
# swap (+25% a flop), taps and placement repair. The first placement of the
# full RTL gave 1.15. It is measured again for each new RTL until the freeze.
export ICU_CELL_GROWTH    = 1.15
export ICU_MACRO_HALO     = 2.0
# Core edges on a multiple of 2.16 um (eight rows, 45 M4 tracks), so that the
# macros flush with them keep their M4 pins on track.
export ICU_CORE_MARGIN    = 2.16
export ICU_BANK_CHANNEL   = 14.0
# Fixed outline (die width and height in um), set at RTL freeze from the
# placed cell area of the frozen RTL (16,659 um2 with taps, run place-4) by
# scripts/frozen_outline.py (make outline): 1.25 to 1 at 46% of the free
# area, with the core height rounded to whole eight-row steps. Left empty, the
# die is sized from the synthesized netlist.
export ICU_DIE_SIZE       = 235.008 187.920
export MACRO_ROWS_HALO_X  = $(ICU_MACRO_HALO)
export MACRO_ROWS_HALO_Y  = $(ICU_MACRO_HALO)

# SCAN
export ICU_SCAN_CELL      = SDFHx1_ASAP7_75t_R
export ICU_SCAN_CHAINS    = 8

# PLACEMENT
export PLACE_DENSITY      = 0.60
# Largest cell density over the crossbar area, empty for no blockage. Global
# routing of the first placements showed no overflow, so it is off.
export ICU_CENTER_DENSITY =

# ROUTING
# Signal routing stays within M1 to M7. M1 is left to cell pins and rails.
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
