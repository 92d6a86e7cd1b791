# After global placement

# Stitch the scan chains by location
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# Connect the supplies of the buffers that timing-driven placement added
global_connect
