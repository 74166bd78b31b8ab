# After global placement

# Stitch the scan chains, then stand the port buffers at their pins for legalization to settle
set flow_dir [file dirname [info script]]
source $flow_dir/scan_stitch.tcl
source $flow_dir/port_buffers.tcl
