# the two-lane derivative, whose cells sit one level down in u_frx
patience = 3

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# resets
[[crossing]]
scheme = "reset"
from = ["sym_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each raw reset reaches only the first stage of the three-stage synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["sym_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester drives both resets on the shift clock"

# register port handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_frx.u_regs.sym_req_q", "u_frx.u_regs.xfer_req_q"]
reason = "request levels from cfg_clk into sym_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_frx.u_regs.sym_ack_q", "u_frx.u_regs.xfer_ack_q", "u_frx.u_regs.alive_q"]
reason = "acknowledge and alive levels from sym_clk into cfg_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_frx.u_regs.sym_index_q", "u_frx.u_regs.sym_clear_q", "u_frx.u_regs.xfer_rx_enable_q", "u_frx.u_regs.xfer_llr_shift_q", "u_frx.u_regs.xfer_scramble_root_q", "u_frx.u_regs.xfer_scramble_bypass_q", "u_frx.u_regs.sym_rdata_q"]
reason = "held while the request or acknowledge that qualifies them crosses, and taken only after its synchronizer"

# the frequency seed rides in the configuration transfer, and the word read back in the read handshake
[[crossing]]
scheme = "qualified"
from = ["u_frx.u_regs.xfer_seed_q", "u_frx.u_regs.xfer_seed_load_q", "u_frx.u_regs.xfer_seed_cancel_q", "u_frx.u_regs.sym_frequency_q"]
reason = "the seed and its load and cancel flags are held while the transfer request crosses and taken into sym_clk only when the synchronized request arrives; the captured frequency word is held while the acknowledge crosses back and read only after its synchronizer"

# register port
[[allow]]
what = "unread_input"
names = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]"]
reason = "no writable register has a field in bits 30 to 24 (FREQUENCY holds [23:0], SCRAMBLE [17:0] and [31]), so the register port leaves them unread"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after setup repair at placement"

# over 10,000 cells a release runs the main rules alone, so every run does the same
[decks]
extra_rules = false
