# After global placement

# Stitch the scan chains first, so that no spare joins one, then add the spares and stand the port
# buffers at their pins for legalization to settle
set flow_dir [file dirname [info script]]
source $flow_dir/scan_stitch.tcl
source $flow_dir/spare_cells.tcl
source $flow_dir/port_buffers.tcl
