[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_core_regs.acknowledge"]
reason = "the four-phase request and acknowledge of the register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_ahb_slave.u_core_reset_sync.meta"]
reason = "the fabric's view of the core reset, a level through a two-flop synchronizer on hclk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_addr", "u_ahb_slave.request_write", "u_ahb_slave.request_wdata"]
reason = "address, direction and data are held stable while the synchronized request is up"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.response"]
reason = "read data is held stable while the synchronized acknowledge is up"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["hresetn"]
to = ["u_fabric_reset_sync.held", "u_fabric_reset_sync.meta"]
reason = "the fabric reset, released through its reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.held", "u_core_reset_sync.meta"]
reason = "the core reset of the centre, released through its reset synchronizer"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_slice*.core_rst_n"]
reason = "each slice releases the core reset through a reset synchronizer of its own, checked at the slice's level"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "a transfer is NONSEQ or SEQ exactly when htrans[1] is high, so the slave treats both alike and never reads htrans[0]"

# DECKS
# Over 10,000 cells the release bar runs the main rules without the extra ones, and so does
# every run here, to keep the decks within the run time.
[decks]
extra_rules = false
