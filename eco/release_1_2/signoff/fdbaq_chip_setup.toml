# the corners, macros, modes and crossings of signoff/fdbaq_chip.toml, for the ECO configuration;
# the base keeps its own copy, since scripts/fill_timing.py of the base flow reads the corners there
# kit SRAM and pad views at every corner; the kit ships its SRAM fast view at -55 C only
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# the board's 10 pF lies above these output pads' Liberty limit but inside their delay tables
[[timing.macro_pin]]
name = ["u_pad_dl_data_*/pad", "u_pad_dl_valid/pad", "u_pad_dl_fclk/pad", "u_pad_bist_done/pad", "u_pad_bist_fail/pad"]
reason = "the specification's 10 pF board load exceeds the pads' Liberty capacitance limit (0.7 to 2.6 pF) but lies within their delay tables"

# the kit's main DRC rules on every run, as a release runs them for a design of over 10,000 cells;
# with the extra rules the sign-off DRC of an earlier pass ran for 8,850 s
[decks]
extra_rules = false

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["bist_en"]
reason = "an outside pin held static while BIST runs, taken into clk through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_dl_fifo.rd_gray", "u_core.u_dl_fifo.wr_gray", "u_core.u_dl_fifo.rd_bin[3]", "u_core.u_dl_fifo.wr_bin[3]", "u_core.u_rx_fifo.rd_gray", "u_core.u_rx_fifo.wr_gray", "u_core.u_rx_fifo.rd_bin[4]", "u_core.u_rx_fifo.wr_bin[4]"]
reason = "Gray-coded FIFO pointers; the binary pointer's top bit equals the Gray top bit, and synthesis keeps one register for both"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_reset.dl_req", "u_core.u_reset.rx_req", "u_core.u_reset.u_dl_ack_far.q", "u_core.u_reset.u_rx_ack_far.q"]
modes = ["func", "mbist"]
reason = "the chip reset and the link-reset requests assert asynchronously and are released through each domain's own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_dl_fifo.mem", "u_core.u_rx_fifo.mem"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode every asynchronous clear follows rst_n through the bypass mux, and rst_n is held inactive while the chains shift; the scan shift simulation checks that no clear falls"

[[inserted]]
hold = { test_mode = 0, scan_en = 0 }
stage = "layout"
reason = "scan chains are stitched after placement from rx_i0 to dl_data; with test_mode low the pins carry only their functions"
