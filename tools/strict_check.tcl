# The run ends on these of the tool's own checks beside the script's: legal placement, a connected
# grid, every register clocked and every endpoint timed. Setup, hold and limits are the later
# stages' business.
check_run {placement power_grid clocked timed}
source $::env(CHECK_SCRIPT)
