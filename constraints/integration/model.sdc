# Hand-off constraints for the timing views

# Read the hand-off constraints without their port drivers. A timing
# model counts a port's driver into every arc from that port, the clock
# ports' into every arc of the block, and the chip times its own drivers.
rename set_driving_cell ::set_driving_cell_of_mode
proc set_driving_cell {args} {}
source $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename ::set_driving_cell_of_mode set_driving_cell
