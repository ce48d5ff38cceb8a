include = ["signoff/conduit_pdu.limits.toml", "signoff/conduit_pdu_bumps.toml"]
design = "designs/conduit_pdu.json"
patience = 4

# build folder, overridable with -D build=PATH
[vars]
build = "build"

[files]
synth = "$build/conduit_pdu/synth/synth.v"
def = "$build/conduit_pdu/8_eco.def"
gds = "$build/conduit_pdu/conduit_pdu.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "pdu_slice"
lef = "$build/pdu_slice/views/pdu_slice.lef"
gds = "$build/pdu_slice/pdu_slice.gds"
report = "$build/signoff/pdu_slice/report.json"
lib = { slow = "$build/pdu_slice/views/pdu_slice_slow.lib", fast = "$build/pdu_slice/views/pdu_slice_fast.lib", typical = "$build/pdu_slice/views/pdu_slice_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/conduit_pdu/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/conduit_pdu/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/conduit_pdu/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/conduit_pdu/mbist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "pdu_slice/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, lockup latches and chains are inserted after the floorplan and stitched after global placement; the slices' scan inputs, which the chains drive, are held at 0 too, since inside a slice they reach only scan inputs that scan_en at 0 ignores"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches end every top scan segment that feeds a slice and every change of clock domain"

# resets: each pdu_reset_sync asserts asynchronously and releases on its own clock
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn", "jtag_trst_n"]
modes = ["func", "mbist"]
reason = "each reset port reaches only its domain's pdu_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn", "jtag_trst_n"]
modes = ["shift", "capture"]
reason = "with test_mode high the reset ports drive the domain resets directly, under the tester's control"

# CTRL.PACK_EN into the core clock
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.pack_enable_q"]
reason = "a static configuration level, two flops of pdu_sync"

# CTRL.FWD_DIS into the core clock
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.fwd_disable_q"]
reason = "one bit, two flops of its own pdu_sync; each fetch, and the loss that opens a starvation window, reads the second flop once, so a change in mid-traffic gives every fetch one value"

# TAP start level into the core clock
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_level_q"]
reason = "a level that the TAP holds until the next update, two flops of pdu_sync, then an edge detector"

# the first-failure record into the TAP clock
[[crossing]]
scheme = "qualified"
from = ["u_bist_ctrl.fail_q", "u_bist_ctrl.fail_macro_q", "u_bist_ctrl.fail_addr_q", "u_bist_ctrl.fail_element_q", "u_bist_ctrl.fail_background_q"]
to = ["u_tap.data_shift"]
reason = "the core changes the record only while done is low and never within two clk edges of a change of done, and the TAP captures it only while its synchronized done is high; a start comes only from an Update-DR of MBIST_CTRL, so the TAP captures MBIST_STATUS an instruction scan later at the earliest, when its synchronized done is low"

# BIST and fill status into the APB and TAP clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_bist_ctrl.active", "u_bist_ctrl.done_q", "u_bist_ctrl.fail_q", "u_fill_stage.fill_check_error"]
reason = "status levels that change at most once a BIST run or once after reset, two flops of pdu_sync each; STATUS reads fail only with done, and fail changes only while done is low and never within two clk edges of a change of done"

# the TAP's scan segment into slice 0
[[crossing]]
scheme = "other"
from = ["scan_lockup_9"]
to = ["u_slice0.scan_in"]
modes = ["func", "capture", "mbist"]
reason = "a scan path alone: the lockup latch ends the TAP's segment of chain 7, and outside shift scan_en is 0, so the slice's first scan flop takes its functional input"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are words; the byte address bits are ignored as the interface specification states"

# revision 3's rule, each half put back to revision 2's in a copy: the bench must fail
[[fault]]
patch = "tests/faults/losses_only_counted.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/window_leaves_l2_open.patch"
fails = "bench"

# the core reset must restart the starvation count: the bench must fail
[[fault]]
patch = "tests/faults/loss_count_kept_by_reset.patch"
fails = "bench"
