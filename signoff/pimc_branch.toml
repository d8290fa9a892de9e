# Seaway-PIMC branch partition
include = "signoff/pimc_branch.limits.toml"
design = "designs/pimc_branch.json"

[files]
synth = "build/pimc_branch/1_synth.v"
odb = "build/pimc_branch/final.odb"
gds = "build/pimc_branch/final.gds"

# The kit's own Liberty of the 256x64 SRAM: the flow platform's copy gives
# A_DOUT a max_capacitance of 6.4e-14 pF.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/pimc_branch.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pimc_branch.shift.sdc"]

# Port budgets, from the top floorplan. The lane word and its clock run
# together down the corridor, and we allow 1 ns between them at the branch
# pins on top of the 2.0 to 14.0 ns at the top's pins. The TX reference
# crosses only the top's 30 um west margin, for which we add 0.5 ns to its
# 3.3 ns. Every other port faces the top column, where the longest route to
# a register is about 1.2 mm: 0.4 ns of clock-to-output, 1.8 ns of buffered
# wire and 0.8 ns for the clock skew allowed across the block give 3.0 ns on
# the top's side. In scan shift the top's 10 ns tester budget grows by 3 ns
# for a route of up to 2 mm from the south pins.
[[timing.port]]
name = ["lane_data*", "lane_charisk*", "lane_valid"]
modes = ["func"]
input_ns = [1.0, 15.0]
against = "pin"

[[timing.port]]
name = ["txref_*"]
modes = ["func"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = ["sync_*", "mem_req", "mem_write", "mem_select*", "mem_address*", "mem_wdata*", "ctl_*"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["rxout_*", "stat_*", "mem_rdata*"]
modes = ["func"]
output_ns = [0.0, 3.0]

# mem_ack selects the answer in the top's LMS updater and register bridge
# in the same cycle, through about 4 ns of the top's logic: the branch keeps
# it to 2 ns after its clock.
[[timing.port]]
name = ["mem_ack"]
modes = ["func"]
output_ns = [0.0, 5.0]

# Scan ports carry no data in functional mode but stay timed there, on the
# budget of the other column ports (15 ns for the lane chain).
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 13.0]
output_ns = [0.0, 13.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Scan chains are stitched after placement; the RTL ties scan_out low.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched onto the RTL's scan ports after global placement"

# Crossings
# The reset pins cross in functional mode. Shift mode only shifts the
# chains, with the resets held high, and has no crossing to list.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane_rst_n"]
modes = ["func"]
reason = "reset pins, asynchronous, each taken through reset_sync in every domain that it clears"


[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer.write_gray", "u_elastic_buffer.read_gray"]
reason = "Gray-coded pointers of the elastic buffer, each bit through sync_bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer.aligned", "u_elastic_buffer.released", "u_elastic_buffer.overflow_toggle", "u_elastic_buffer.sync_lost_toggle", "u_lane_receiver.setting_applied", "scramble_enable"]
reason = "level and toggle flags through sync_bit; scramble_enable is a static setting registered at the branch pin, and setting_applied its copy sent back from the lane side"

[[crossing]]
scheme = "qualified"
from = ["u_elastic_buffer.g_entry*", "u_elastic_buffer.start_pointer"]
reason = "an entry is read only once the synchronized write pointer shows it written, and the lane side writes none while its synchronized read pointer shows the buffer full, so no entry changes while the core can read it; q is read only while the synchronized aligned flag is set"

# Power on the bench's workload at the typical corner, about a fifth under
# release 1.1's 50.8 mW
[[goal]]
figure = "power_mw"
max = 40.0
