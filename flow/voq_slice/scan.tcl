source flow/voq_slice/setup.tcl
source flow/lib/scan.tcl
open_stage pdn

# SCAN FLOPS
# The reset synchroniser stays out of the chains, so no chain starts or ends on a synchroniser stage.
swap_scan_flops scan_en {u_reset_sync\W}

# The new flops need their supply pins on the grid.
global_connect

check_supplies
save_stage scan
