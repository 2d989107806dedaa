include = ["signoff/frx.limits.toml", "signoff/frx.sources.toml"]
design = "eco/frequency/design.json"
patience = 3

[vars]
flow = "build/flow"
eco = "build/eco/frequency"

[files]
synth = "$eco/synth/frx.v"
def = "$eco/final/frx.def"
gds = "$eco/gds/frx.gds"

# release 1.0's routed block is the start; only the cells of the change may differ
[frozen]
start = "$flow/final/frx.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "clkbuf_eco_*",
    "u_regs.seed_fresh_q$_DFFE_PP1P_",
    "u_regs.seed_pending_q$_DFFE_PP1P_",
    "u_regs.seed_q[0]$_DFFE_PP0P_",
    "u_regs.seed_q[10]$_DFFE_PP0P_",
    "u_regs.seed_q[11]$_DFFE_PP0P_",
    "u_regs.seed_q[12]$_DFFE_PP0P_",
    "u_regs.seed_q[13]$_DFFE_PP0P_",
    "u_regs.seed_q[14]$_DFFE_PP0P_",
    "u_regs.seed_q[15]$_DFFE_PP0P_",
    "u_regs.seed_q[16]$_DFFE_PP0P_",
    "u_regs.seed_q[17]$_DFFE_PP0P_",
    "u_regs.seed_q[18]$_DFFE_PP0P_",
    "u_regs.seed_q[19]$_DFFE_PP0P_",
    "u_regs.seed_q[1]$_DFFE_PP0P_",
    "u_regs.seed_q[20]$_DFFE_PP0P_",
    "u_regs.seed_q[21]$_DFFE_PP0P_",
    "u_regs.seed_q[22]$_DFFE_PP0P_",
    "u_regs.seed_q[23]$_DFFE_PP0P_",
    "u_regs.seed_q[2]$_DFFE_PP0P_",
    "u_regs.seed_q[3]$_DFFE_PP0P_",
    "u_regs.seed_q[4]$_DFFE_PP0P_",
    "u_regs.seed_q[5]$_DFFE_PP0P_",
    "u_regs.seed_q[6]$_DFFE_PP0P_",
    "u_regs.seed_q[7]$_DFFE_PP0P_",
    "u_regs.seed_q[8]$_DFFE_PP0P_",
    "u_regs.seed_q[9]$_DFFE_PP0P_",
    "u_regs.seed_running_q$_DFF_PP0_",
    "u_regs.seed_sym_q[0]$_DFFE_PP0P_",
    "u_regs.seed_sym_q[10]$_DFFE_PP0P_",
    "u_regs.seed_sym_q[11]$_DFFE_PP0P_",
    "u_regs.seed_sym_q[12]$_DFFE_PP0P_",
    "u_regs.seed_sym_q[13]$_DFFE_PP0P_",
    "u_regs.seed_sym_q[14]$_DFFE_PP0P_",
    "u_regs.seed_sym_q[15]$_DFFE_PP0P_",
    "u_regs.seed_sym_q[16]$_DFFE_PP0P_",
    "u_regs.seed_sym_q[17]$_DFFE_PP0P_",
    "u_regs.seed_sym_q[18]$_DFFE_PP0P_",
    "u_regs.seed_sym_q[19]$_DFFE_PP0P_",
    "u_regs.seed_sym_q[1]$_DFFE_PP0P_",
    "u_regs.seed_sym_q[20]$_DFFE_PP0P_",
    "u_regs.seed_sym_q[21]$_DFFE_PP0P_",
    "u_regs.seed_sym_q[22]$_DFFE_PP0P_",
    "u_regs.seed_sym_q[23]$_DFFE_PP0P_",
    "u_regs.seed_sym_q[2]$_DFFE_PP0P_",
    "u_regs.seed_sym_q[3]$_DFFE_PP0P_",
    "u_regs.seed_sym_q[4]$_DFFE_PP0P_",
    "u_regs.seed_sym_q[5]$_DFFE_PP0P_",
    "u_regs.seed_sym_q[6]$_DFFE_PP0P_",
    "u_regs.seed_sym_q[7]$_DFFE_PP0P_",
    "u_regs.seed_sym_q[8]$_DFFE_PP0P_",
    "u_regs.seed_sym_q[9]$_DFFE_PP0P_",
    "u_regs.seed_written_q$_DFFE_PP0P_",
    "u_regs.sym_frequency_q[0]$_DFFE_PP_",
    "u_regs.sym_frequency_q[10]$_DFFE_PP_",
    "u_regs.sym_frequency_q[11]$_DFFE_PP_",
    "u_regs.sym_frequency_q[12]$_DFFE_PP_",
    "u_regs.sym_frequency_q[13]$_DFFE_PP_",
    "u_regs.sym_frequency_q[14]$_DFFE_PP_",
    "u_regs.sym_frequency_q[15]$_DFFE_PP_",
    "u_regs.sym_frequency_q[16]$_DFFE_PP_",
    "u_regs.sym_frequency_q[17]$_DFFE_PP_",
    "u_regs.sym_frequency_q[18]$_DFFE_PP_",
    "u_regs.sym_frequency_q[19]$_DFFE_PP_",
    "u_regs.sym_frequency_q[1]$_DFFE_PP_",
    "u_regs.sym_frequency_q[20]$_DFFE_PP_",
    "u_regs.sym_frequency_q[21]$_DFFE_PP_",
    "u_regs.sym_frequency_q[22]$_DFFE_PP_",
    "u_regs.sym_frequency_q[23]$_DFFE_PP_",
    "u_regs.sym_frequency_q[2]$_DFFE_PP_",
    "u_regs.sym_frequency_q[3]$_DFFE_PP_",
    "u_regs.sym_frequency_q[4]$_DFFE_PP_",
    "u_regs.sym_frequency_q[5]$_DFFE_PP_",
    "u_regs.sym_frequency_q[6]$_DFFE_PP_",
    "u_regs.sym_frequency_q[7]$_DFFE_PP_",
    "u_regs.sym_frequency_q[8]$_DFFE_PP_",
    "u_regs.sym_frequency_q[9]$_DFFE_PP_",
    "u_regs.wdata_q[18]$_DFF_P_",
    "u_regs.wdata_q[19]$_DFF_P_",
    "u_regs.wdata_q[20]$_DFF_P_",
    "u_regs.wdata_q[21]$_DFF_P_",
    "u_regs.wdata_q[22]$_DFF_P_",
    "u_regs.wdata_q[23]$_DFF_P_",
    "u_regs.xfer_seed_cancel_q$_DFFE_PP1P_",
    "u_regs.xfer_seed_load_q$_DFFE_PP0P_",
    "u_regs.xfer_seed_q[0]$_DFFE_PP_",
    "u_regs.xfer_seed_q[10]$_DFFE_PP_",
    "u_regs.xfer_seed_q[11]$_DFFE_PP_",
    "u_regs.xfer_seed_q[12]$_DFFE_PP_",
    "u_regs.xfer_seed_q[13]$_DFFE_PP_",
    "u_regs.xfer_seed_q[14]$_DFFE_PP_",
    "u_regs.xfer_seed_q[15]$_DFFE_PP_",
    "u_regs.xfer_seed_q[16]$_DFFE_PP_",
    "u_regs.xfer_seed_q[17]$_DFFE_PP_",
    "u_regs.xfer_seed_q[18]$_DFFE_PP_",
    "u_regs.xfer_seed_q[19]$_DFFE_PP_",
    "u_regs.xfer_seed_q[1]$_DFFE_PP_",
    "u_regs.xfer_seed_q[20]$_DFFE_PP_",
    "u_regs.xfer_seed_q[21]$_DFFE_PP_",
    "u_regs.xfer_seed_q[22]$_DFFE_PP_",
    "u_regs.xfer_seed_q[23]$_DFFE_PP_",
    "u_regs.xfer_seed_q[2]$_DFFE_PP_",
    "u_regs.xfer_seed_q[3]$_DFFE_PP_",
    "u_regs.xfer_seed_q[4]$_DFFE_PP_",
    "u_regs.xfer_seed_q[5]$_DFFE_PP_",
    "u_regs.xfer_seed_q[6]$_DFFE_PP_",
    "u_regs.xfer_seed_q[7]$_DFFE_PP_",
    "u_regs.xfer_seed_q[8]$_DFFE_PP_",
    "u_regs.xfer_seed_q[9]$_DFFE_PP_",
    "_052665_",
    "_052668_",
    "_052669_",
    "_052670_",
    "_052671_",
    "_052672_",
    "_052988_",
    "_055467_",
    "_055468_",
    "_055483_",
    "_058528_",
    "_058530_",
    "_058531_",
    "_058532_",
    "_058533_",
    "_058534_",
    "_058535_",
    "_058536_",
    "_058537_",
    "_058538_",
    "_058539_",
    "_058540_",
    "_058541_",
    "_058542_",
    "_058543_",
    "_058544_",
    "_058545_",
    "_058546_",
    "_058547_",
    "_058548_",
    "_058549_",
    "_058550_",
    "_058551_",
    "_058552_",
    "_058553_",
    "_058554_",
    "_058555_",
    "_058556_",
    "_058557_",
    "_058558_",
    "_058559_",
    "_058560_",
    "_058721_",
    "_058739_",
    "_058740_",
    "_058963_",
    "_059145_",
    "_059146_",
    "_059239_",
    "_061328_",
    "_061329_",
    "_061345_",
    "_061358_",
    "_061359_",
    "_061360_",
    "_064744_",
    "_064745_",
    "_064746_",
    "_065613_",
    "_065614_",
    "_065615_",
    "_065617_",
    "_065618_",
    "_068406_",
    "_068608_",
    "_068609_",
    "_068610_",
    "_068611_",
    "_068612_",
    "_068613_",
    "_068614_",
    "_068615_",
    "_068616_",
    "_068617_",
    "_068618_",
    "_068619_",
    "_069006_",
    "_069007_",
    "_069008_",
    "_072090_",
    "_072091_",
    "_072092_",
    "_072093_",
    "_072094_",
    "_072095_",
    "_072096_",
    "_072097_",
    "_072098_",
    "_072099_",
    "_074344_",
    "_074345_",
    "_074346_",
    "_074347_",
    "_074348_",
    "_074350_",
    "_074352_",
    "_074353_",
    "_074354_",
    "_074355_",
    "_074356_",
    "_074357_",
    "_074358_",
    "_074359_",
    "_074360_",
    "_074361_",
    "_074362_",
    "_074363_",
    "_074369_",
    "_074370_",
    "_074384_",
    "_074385_",
    "_074386_",
    "_074387_",
    "_074388_",
    "_074389_",
    "_074390_",
    "_074391_",
    "_074396_",
    "_074401_",
    "_074402_",
    "_074403_",
    "_080120_",
    "_080202_",
    "_080203_",
    "_080204_",
    "_080205_",
    "_080206_",
    "_080207_",
    "_080208_",
    "_080209_",
    "_080395_",
    "_080396_",
    "_080406_",
    "_080407_",
    "_080408_",
    "_080409_",
    "_080410_",
    "_080411_",
    "_080412_",
    "_080413_",
    "_080414_",
    "_080415_",
    "_080416_",
    "_080417_",
    "_080418_",
    "_080419_",
    "_080420_",
    "_080421_",
    "_080422_",
    "_080423_",
    "_080424_",
    "_080425_",
    "_080426_",
    "_080427_",
    "_080428_",
    "_080429_",
    "_080430_",
    "_080431_",
    "_080432_",
    "_080433_",
    "_080475_",
    "_080523_",
    "_080524_",
    "_080525_",
    "_080526_",
    "_080527_",
    "_080528_",
    "_080529_",
    "_080530_",
    "_080531_",
    "_080532_",
    "_080697_",
    "_082113_",
    "_082114_",
    "_082115_",
    "_082116_",
    "_082117_",
    "_082118_",
    "_082119_",
    "_082120_",
    "_082121_",
    "_082122_",
    "_082123_",
    "_082124_",
    "_082125_",
    "_084300_",
    "_084302_",
    "_086738_",
    "_086739_",
    "_086740_",
    "_086741_",
    "_086742_",
    "_086743_",
    "_086744_",
    "_086745_",
    "_086746_",
    "_086747_",
    "_086748_",
    "_086749_",
    "_086750_",
    "_086751_",
    "_086752_",
    "_086753_",
    "_086754_",
    "_086755_",
    "_086756_",
    "_086757_",
    "_086758_",
    "_086759_",
    "_086869_",
    "_086870_",
    "_086871_",
    "_086872_",
    "_086873_",
    "_086874_",
    "_086875_",
    "_086876_",
    "_086877_",
    "_086878_",
    "_086879_",
    "_086880_",
    "_086881_",
    "_086882_",
    "_086883_",
    "_086884_",
    "_086885_",
    "_086886_",
    "_086898_",
    "_087182_",
    "_087183_",
    "_091258_",
    "_091259_",
    "_091260_",
    "_091267_",
    "_091268_",
    "_091269_",
    "_091270_",
    "rebuffer18198",
    "rebuffer18199",
    "rebuffer18200",
    "rebuffer20597",
    "rebuffer20946",
    "rebuffer20947",
]
reason = "the change adds flops, their clock leaves and its cones, and removes the cells that the old cones left without a load; the list of removed cells is written by make eco-frozen and checked by the eco stage"

# the eco's size, derived in the specification from the patch as synthesized (689 cone cells and 108
# registers) and from the old cones of the 66 changed registers (370 cells)
[[goal]]
figure = "cells_added"
max = 1200

[[goal]]
figure = "cells_removed"
max = 450

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2400

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
from = ["u_regs.sym_req_q", "u_regs.xfer_req_q"]
reason = "request levels from cfg_clk into sym_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.sym_ack_q", "u_regs.xfer_ack_q", "u_regs.alive_q"]
reason = "acknowledge and alive levels from sym_clk into cfg_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.sym_index_q", "u_regs.sym_clear_q", "u_regs.xfer_rx_enable_q", "u_regs.xfer_llr_shift_q", "u_regs.xfer_scramble_root_q", "u_regs.xfer_scramble_bypass_q", "u_regs.sym_rdata_q"]
reason = "held while the request or acknowledge that qualifies them crosses, and taken only after its synchronizer"

# the frequency seed rides in the configuration transfer, and the word read back in the read handshake
[[crossing]]
scheme = "qualified"
from = ["u_regs.xfer_seed_q", "u_regs.xfer_seed_load_q", "u_regs.xfer_seed_cancel_q", "u_regs.sym_frequency_q"]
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
reason = "scan flops are swapped in after the floorplan and stitched after setup repair at placement; the change's flops join the chains in the eco"

# over 10,000 cells a release runs the main rules alone, so every run does the same
[decks]
extra_rules = false
