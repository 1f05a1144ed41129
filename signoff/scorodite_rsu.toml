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

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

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
reason = "the output pads drive the 5 pF board load of the interface specification; their Liberty limits lie below any board load, and their tables reach 30 pF"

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
