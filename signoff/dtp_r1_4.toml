include = "signoff/dtp_r1_3.limits.toml"
name = "dtp_r1_4"
design = "build/r1_4/src/design.json"
patience = 3

# revision 1.4: the patched copy's synthesis, and release 1.3's final database after the functional ECO
[files]
synth = "build/r1_4/flow/results/ihp-sg13g2/dtp/base/1_2_yosys.v"
odb = "build/r1_4/flow/results/ihp-sg13g2/dtp/base/8_r1_4.odb"
gds = "build/r1_4/flow/results/ihp-sg13g2/dtp/base/8_r1_4.gds"

# Only the servo channels' synthesized gates that the patch leaves without a load are removed, and only the two new
# registers of each channel join the clock tree; every other cell stays where release 1.3 has it.
[frozen]
start = "build/r1_3/flow/results/ihp-sg13g2/dtp/base/8_eco.odb"
keep = ["outline", "pins", "pin_order", "placement", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
except = ["g_servo*.u_servo/_*", "g_servo*.u_servo/decided_q*", "g_servo*.u_servo/lapped_q*"]
reason = "revision 1.4 changes only the servo channels' framing logic of release 1.3, in its place in the chip"

[[mode]]
name = "func"
sdc = ["constraints/dtp_r1_3_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dtp_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# the workload's steady window, eight samples per cycle
[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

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

[[crossing]]
scheme = "reset"
from = ["por_n"]
modes = ["func"]
reason = "power-on reset, asynchronous; each domain leaves it through its own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["retune_req"]
modes = ["func"]
reason = "retune request, asynchronous; resets ck_data through its raw-clock reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_data.ack_toggle", "u_cfg_data.req", "u_cfg_servo.ack_toggle", "u_cfg_servo.req", "u_mailbox.select_q", "u_regs.cfg_data_toggle", "u_regs.cfg_servo_toggle", "u_regs.stat_data_ack", "u_regs.stat_servo_ack", "u_status_data.toggle", "u_status_servo.toggle", "u_ctrl.u_data_stage.sync_q"]
reason = "commit and acknowledge toggles, request levels, the bank select, status toggles and the ck_data reset level, each into a two-flop dtp_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_servo_data", "u_regs.cfg_data_data"]
reason = "committed configuration, frozen until every destination has acknowledged; loaded on the synchronized commit toggle"

[[crossing]]
scheme = "qualified"
from = ["u_status_servo.snapshot", "u_status_data.snapshot"]
reason = "status snapshots, held until pclk acknowledges; copied on the synchronized status toggle"

[[crossing]]
scheme = "qualified"
from = ["u_mailbox.g_bank[*].g_track[*].off_q", "u_mailbox.g_bank[*].inc_q", "u_mailbox.valid_q"]
reason = "mailbox banks, written only while the select names the other bank; loaded on the synchronized select"
