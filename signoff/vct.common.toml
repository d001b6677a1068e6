# ============================================================================
# vct.common.toml  Top-level settings shared by both releases
# ============================================================================

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/vct.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vct.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops and are stitched after placement"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["cfg_rdata[23]"]
reason = "bit 23 is 0 in ID and unused in every other register, so the read data bit is constant 0"

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register has a field in bits 22, 23, 30 or 31; writes to them are ignored (interface, section 6)"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_drop.overflow_toggle", "u_drop.packet_error_toggle", "u_drop.publish_gray", "u_drop.read_gray",
          "u_drop.returned_toggle", "u_regs.cross_acknowledge", "u_regs.cross_request", "u_regs.id_write_refused",
          "u_regs.master", "u_ring_rx.write_gray", "u_ring_tx.collision_toggle",
          "u_ring_tx.rx_occupancy_error_toggle", "u_txq.publish_gray", "u_txq.read_gray"]
reason = "Gray pointers of the rx buffer, drop buffer and own-packet queue, status toggles, the register handshake's request and acknowledge, and the static master bit, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_txq.queue[*].entry_word"]
to     = ["u_txq.send_first", "u_txq.send_word"]
reason = "own-packet queue words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_rx.marks[*].mark"]
reason = "forwarded-beat mark of the rx buffer entry after the one being read, taken with each read of the reader that the synchronized write pointer starts; the reader runs two entries behind the writer, so the mark is written a ring clock before it is taken"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.core_rdata"]
to     = ["u_regs.cfg_rdata"]
reason = "read data held stable from the core side while the synchronized acknowledge is high"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.request_address", "u_regs.request_wdata", "u_regs.request_write"]
reason = "request held stable from the host side while the synchronized request is high"

[[crossing]]
scheme = "static"
from   = ["u_regs.chip_id"]
reason = "chip id is written only while both ring domains are in reset (interface, section 6.1)"

[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
to     = ["u_part*.core_rst_n"]
modes  = ["func"]
reason = "each partition releases core_rst_n through its own synchronizer, which the partition's sign-off checks as a reset crossing"

[[crossing]]
scheme = "reset"
from   = ["ring_rx_rst_n", "ring_tx_rst_n", "cfg_rst_n", "core_rst_n"]
modes  = ["func"]
reason = "raw resets, asserted at any time and released by a synchronizer in each domain; a two-clock structure takes both of its domains' resets"

[[crossing]]
scheme = "other"
from   = ["ring_rx_rst_n", "ring_tx_rst_n", "cfg_rst_n", "core_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every reset pin in step with the shift clocks and holds released those that reach another domain"
