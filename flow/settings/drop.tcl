# Drop analysis settings

# Supply at the typical corner, and the specification's limit as a share of it
set drop(supply) 0.70
set drop(limit) 0.025

# Bumps of each rail on a 50 um square grid, VSS offset by half a pitch in x, each pad 16 um across
set drop(bump_pitch) 50.0
set drop(bump_size) 16.0
set drop(bump_start) {VDD {25.0 15.0} VSS {50.0 15.0}}

# Square around each feed point in um, within which the analysis looks for M9 nodes before taking the nearest
set drop(point_size) 0.2

# Sheet resistance of M8 and M9 in ohm a square, which the kit leaves out. Sign-off takes 0.401, as on M7.
set drop(top_sheet_resistance) {M8 0.401 M9 0.401}

# Memory power from the specification's limits in W, added to each memory's own
set drop(macro_power) {fakeram_256x128 3.0e-3 fakeregfile_128x64 1.5e-3}

# Logic power for the drop analysis after placement in W: the workload's 9.6 mW at TT with a margin of 100%
set drop(power_logic) 20.0e-3
