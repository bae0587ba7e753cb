include = "signoff/dtp.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/ihp-sg13g2/dtp/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/dtp/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/dtp/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dtp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dtp_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains by the flow after synthesis"

[[coverage.exclude]]
module = "dtp_coef_pkg"
reason = "coefficient tables and constant functions, evaluated at elaboration for the TAPS of the top only"

[[coverage.exclude]]
module = "dtp_trim"
text = ["end else if (step_difference < 0) begin"]
reason = "the correction is at most 16383 and a track only runs with an increment of at least 0x10000"
