# Cowrie-ACS correlator core: sign-off settings of every configuration of the block
patience = 4

# Sign-off reads the same Liberty as the flow: the kit's own files in $PDK_ROOT (cell revision
# 0.1.4). Without these entries it reads the flow platform's older copies (cell revision 0.1.3),
# which put the flow's 20 worst endpoints 0.267 ns (slow) and 0.160 ns (fast) away from sign-off's
# on the routed database fd_ecob (runs/east_fence.rst, run fd_ecob).
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[mode]]
name = "func"
sdc = ["constraints/acs_core.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acs_core.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray", "u_fifo.write_pointer[4]"]
reason = "Gray-coded FIFO pointers, one bit changes per word; the Gray count's top bit equals the binary pointer's, and synthesis keeps one register for both"

[[crossing]]
scheme = "synchroniser"
from = ["link_rst_n"]
to = ["u_fifo.u_link_reset_sync.stage1"]
reason = "the link reset seen in the core domain, to flush the FIFO's write side"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry*.stored"]
reason = "FIFO entries, read only after the write pointer has passed the synchroniser"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "link_rst_n"]
modes = ["func"]
reason = "reset ports, asserted at once and released through acs_reset_sync in each domain. Of the flops that the link reset clears, only the east output register's valid reaches a flop outside that reset, the single flop u_fifo.taken, whose capture either way holds"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "link_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the ports reach the flops directly in test"
