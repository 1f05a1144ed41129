include = "signoff/scorodite_rsu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/final.odb"
gds = "build/flow/results/final.gds"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Simulation models of the testbench, which can hold one bit stuck so that
# the bench sees the BIST log a fault in every macro

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[timing.macro_pin]]
name = ["u_pad_ring_out/pad", "u_pad_tap_tdo/pad", "u_pad_rpt_clk/pad", "u_pad_rpt_valid/pad", "u_pad_rpt_last/pad", "u_pad_rpt_data_*/pad"]
reason = "the output pads drive the 5 pF board load of the interface specification, above the pads' Liberty max_capacitance at the slow and typical corners (2.10 and 4.21 pF); their delay tables reach 15 pF at all three corners, so the load lies inside them"

[[allow]]
what = "latch"
names = ["u_scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["adc_data[0]", "adc_data[1]", "adc_data[2]", "adc_data[3]", "adc_data[4]", "adc_data[5]", "adc_data[6]", "adc_data[7]", "rpt_data*"]
stage = "layout"
reason = "scan chains are stitched after global placement; scan_en selects the scan inputs, and test_mode the chain ends at the rpt_data pads"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode rst_n drives every domain reset directly, and the tester changes it only while core_clk is stopped"

# Operation and BIST

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_cfg_ring.shadow_low_q"]
to = ["u_core.u_clk_rst.u_core_reset_sync.u_sync.meta_q", "u_core.u_clk_rst.u_core_reset_sync.u_sync.sync_q", "u_core.u_clk_rst.u_dp_reset_sync.u_sync.meta_q", "u_core.u_clk_rst.u_dp_reset_sync.u_sync.sync_q", "u_core.u_clk_rst.u_adc_reset_sync.u_sync.meta_q", "u_core.u_clk_rst.u_adc_reset_sync.u_sync.sync_q", "u_core.u_clk_rst.u_adc_rd_reset_sync.u_sync.meta_q", "u_core.u_clk_rst.u_adc_rd_reset_sync.u_sync.sync_q", "u_core.u_clk_rst.u_ring_reset_sync.u_sync.meta_q", "u_core.u_clk_rst.u_ring_reset_sync.u_sync.sync_q", "u_core.u_clk_rst.u_rpt_reset_sync.u_sync.meta_q", "u_core.u_clk_rst.u_rpt_reset_sync.u_sync.sync_q", "u_core.u_clk_rst.u_tap_reset_sync.u_sync.meta_q", "u_core.u_clk_rst.u_tap_reset_sync.u_sync.sync_q"]
reason = "rst_n and the ring's soft-reset bits (core datapath, ADC, report port) assert each domain reset asynchronously and are released through that domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_fifo.wr_gray_q", "u_core.u_adc_fifo.wr_bin_q[2]", "u_core.u_adc_fifo.rd_gray_q", "u_core.u_adc_fifo.drop_toggle_q", "u_core.u_cfg_ring.load_toggle_q", "u_core.u_cfg_ring.snap_ack_toggle_q", "u_core.u_tap_ctrl.start_tgl_q", "u_core.u_mbist_ctrl.done_q"]
reason = "ADC FIFO Gray pointers (synthesis merges the write pointer's Gray and binary top bits into one register), the dropped-set toggle, the ring's load and snapshot toggles, and the BIST start toggle and done flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_adc_fifo.g_entry[*].data_q"]
to = ["u_core.u_sample_bus.set_data_q"]
reason = "adc_fifo writes a word and advances its Gray write pointer on the same adc_clk edge; the word is read no earlier than the second core_clk edge after u_wr_gray_sync first samples the pointer, at least 16.7 ns after the write, so the 8.333 ns maximum delay on adc_clk to core_clk paths keeps it safe"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_cfg_ring.shadow_low_q", "u_core.u_cfg_ring.shadow_high_q"]
reason = "the core copies the stable shadow registers on the load pulse from the synchronized load toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_cfg_ring.snapshot_q"]
to = ["u_core.u_cfg_ring.ring_q"]
reason = "the status snapshot is frozen in the core on the load pulse, and the ring loads it only once the synchronized acknowledge toggle matches its request"

[[crossing]]
scheme = "qualified"
from = ["u_core.g_buf_tile[*].u_buf_tile.fail_q", "u_core.g_buf_tile[*].u_buf_tile.fail_addr_q", "u_core.g_buf_tile[*].u_buf_tile.fail_bit_q", "u_core.g_buf_tile[*].u_buf_tile.fail_count_q", "u_core.u_trk_tile_a.fail_q", "u_core.u_trk_tile_a.fail_addr_q", "u_core.u_trk_tile_a.fail_bit_q", "u_core.u_trk_tile_a.fail_count_q", "u_core.u_trk_tile_b.fail_q", "u_core.u_trk_tile_b.fail_addr_q", "u_core.u_trk_tile_b.fail_bit_q", "u_core.u_trk_tile_b.fail_count_q"]
to = ["u_core.u_tap_ctrl.dr_q", "u_core.u_tap_ctrl.tdo_q"]
reason = "the BIST fail logs hold still after BIST ends, and the TAP captures them only once the synchronized done flag is set"

[[crossing]]
scheme = "other"
from = ["adc_data"]
to = ["u_core.u_adc_capture.rise_data_q", "u_core.u_adc_capture.fall_data_q", "u_scan_lockup_in_*"]
reason = "adc_data is timed against adc_clk by its input delay on both edges; the maximum delay on adc_data[0:7] bounds only their scan-in paths to the head of each chain (a scan-in latch or the first flop's scan data pin), which only shift mode uses, and makes the pins read as asynchronous here"
