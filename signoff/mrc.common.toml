design = "design.json"

[files]
synth = "build/$grade/synth/mrc.v"
def = "build/$grade/final/mrc.def"
gds = "build/$grade/final/mrc.gds"

[[macro]]
name = "fakeram7_2048x39"
model = ["model/fakeram7_2048x39.sv"]

# A second testbench of the same top counts the edges of the three root
# clock gates through idle, capture, a pass and an abort.
[[extra_bench]]
top = "mrc_gate_tb"
files = ["tests/gates/mrc_gate_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where a scan chain passes from the clk registers to the hclk registers"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[0] tells SEQ from NONSEQ, and this register slave treats both alike"

[[retimed]]
registers = ["u_equalizer.*", "u_sova.u_branch.*"]
reason = "synthesis drops the coefficient bits that never leave 0 and merges the equal registers of the equalizer's and the branch metrics' delay lines; the equivalence check proves the placed netlist equal to the RTL"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.meta"]
reason = "the asynchronous core reset enters through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.sync"]
reason = "the synchronized core reset reaches the fabric only through the core-reset flag synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_control.acknowledge", "u_capture.armed", "u_capture.open", "u_capture.slot", "u_control.busy", "u_control.done"]
reason = "levels of the command handshake and of the status, each bit through a two-flop synchronizer; the slot bits change only at an accepted arm, settled before its data phase ends"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.command", "u_ahb_slave.argument", "u_ahb_slave.dbg_bank", "u_ahb_slave.dbg_row", "u_ahb_slave.dbg_wdata", "u_ahb_slave.lane_enable", "u_ahb_slave.ref_lane", "u_ahb_slave.slot", "u_ahb_slave.kp", "u_ahb_slave.ki", "u_ahb_slave.gain_target", "u_ahb_slave.kg", "u_ahb_slave.gain_enable", "u_ahb_slave.adapt", "u_ahb_slave.mu", "u_ahb_slave.h*", "u_ahb_slave.rel_shift", "u_ahb_slave.weight", "u_ahb_slave.phase", "u_ahb_slave.gain", "u_ahb_slave.coef"]
reason = "command payload and configuration, which the four-phase handshake holds stable while the synchronized request is high; the core uses them only then"

[[crossing]]
scheme = "qualified"
from = ["u_control.result_code", "u_control.result_data"]
reason = "command result and read data, which the core holds stable while its acknowledge is high; the fabric takes them only once the synchronized acknowledge is high"
