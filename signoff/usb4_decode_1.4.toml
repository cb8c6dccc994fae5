include = "signoff/usb4_decode_1600.limits.toml"
design = "build/usb4_decode/full_scan_source/design.json"
patience = 3

[files]
synth = "build/usb4_decode/results/asap7/usb4_decode/base_1_4/1_2_yosys.v"
def = "build/usb4_decode/results/asap7/usb4_decode/full_scan/6_final.def"
gds = "build/usb4_decode/results/asap7/usb4_decode/full_scan/6_final.gds"

# GOALS OF RELEASE 1.4
# The power budget and hold margin of 1.3.
[[goal]]
figure = "power_mw"
max = 240

[[goal]]
figure = "hold_slack_ns"
min = 0.002

# SCAN ECO
# The final layout of the 1.4 logic (flow of 1.3) with its 142 plain falling-edge flops swapped in
# place to their scan twins (SDFL of the same size and Vt), which lead the two rx_clk chains. The
# limits were set from the falling-edge report of run r23 on the 1.3 layout, whose falling-edge flops
# are the same 142: 142 swaps; 51 twins without five free sites on one side, 18 of which fit by
# moving left into the room on their other side and 33 of which the legalizer moves, with a tenth
# more for twins that share the same free sites; 40 new cells for buffers on the two scan paths
# through the lanes and on the scan enable leaves, and for hold cells between twins, which shift at
# the same edge; no removed cell; the nets at the twins' pins (two a twin, about 290), their clock
# and scan enable leaves and the neighbours that the router frees, doubled.
[frozen]
start = "build/usb4_decode/results/asap7/usb4_decode/base_1_4/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_dn_lane*.lane_fall_q*", "u_up_lane*.lane_fall_q*", "u_dn_fifo.write_gray_fall*", "u_up_fifo.write_gray_fall*"]
reason = "scan ECO of release 1.4 on the final layout of its logic: the falling-edge lane registers and write pointer copies become scan flops in place, and those without room beside them move to the nearest free sites"

[[goal]]
figure = "cells_resized"
max = 142

[[goal]]
figure = "cells_moved"
max = 56

[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600

# MODES
[[mode]]
name = "func"
sdc = ["release_1.3/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["release_1.3/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["release_1.3/constraints/capture.sdc"]

# PORTS
# The limits give the functional budgets. The tester's budgets in shift mode, and the
# driver and load of every port, are the project's own.
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["rx_*", "cfg_*", "out_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [1.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture"]
input_ns = [1.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 1.0]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["build/usb4_decode/full_scan_source/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/usb4_decode/full_scan_source/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["build/usb4_decode/full_scan_source/tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["build/usb4_decode/full_scan_source/tb/models/fakeregfile_32x46.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 16 chains after global placement; as in release 1.0"

# CROSSINGS
# Test modes first: the tester drives both resets straight through the synchronizer bypass.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset synchronizers are bypassed and the tester holds each reset static around the capture pulses"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n"]
to = ["u_core_reset.stage1_q", "u_core_reset.stage2_q", "u_rx_reset.stage1_q", "u_rx_reset.stage2_q"]
modes = ["func"]
reason = "asserted asynchronously, released through the two-register reset synchronizer of each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n"]
to = ["u_core_occ.*", "u_rx_occ.*"]
reason = "power-up clear of the OCC select registers while the domain reset is low outside test mode, so a stopped scan_clk cannot hold the domain without a clock"

[[crossing]]
scheme = "synchroniser"
from = ["sb_dn", "sb_up"]
reason = "sideband wires, asynchronous outside pins"

[[crossing]]
scheme = "synchroniser"
from = ["u_dn_fifo.write_gray_fall", "u_up_fifo.write_gray_fall"]
reason = "Gray-coded write pointer of the crossing FIFO, handed over from a register on the falling edge of rx_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_dn_fifo.u_writer.write_request", "u_up_fifo.u_writer.write_request", "u_dn_fifo.u_reader.read_request", "u_up_fifo.u_reader.read_request"]
reason = "request flags of the crossing FIFO reset handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_occ.func_select", "u_rx_occ.func_select", "u_core_occ.scan_passed", "u_rx_occ.scan_passed"]
gated_by = ["core_rst_n", "rx_rst_n", "test_mode"]
reason = "OCC select handshake between scan_clk and the functional clock"

[[crossing]]
scheme = "static"
from = ["*"]
to = ["scan_out"]
modes = ["func", "capture"]
reason = "scan_out is strobed only in shift mode"

# HAND-OFF VIEWS
# The committed views of release 1.4 are copies of those that make fs14_views writes from its layout,
# the scan chain description included.
[[rebuilt]]
committed = "views/1.4/usb4_decode.lef"
built = "build/usb4_decode/results/asap7/usb4_decode/full_scan/views/usb4_decode.lef"

[[rebuilt]]
committed = "views/1.4/usb4_decode_slow.lib"
built = "build/usb4_decode/results/asap7/usb4_decode/full_scan/views/usb4_decode_slow.lib"

[[rebuilt]]
committed = "views/1.4/usb4_decode_fast.lib"
built = "build/usb4_decode/results/asap7/usb4_decode/full_scan/views/usb4_decode_fast.lib"

[[rebuilt]]
committed = "views/1.4/scan_chains.txt"
built = "build/usb4_decode/results/asap7/usb4_decode/full_scan/views/scan_chains.txt"

# FAULTS
# The OCC bench also runs the cells of the final netlist, so the faults take it and its layout
# from the build of 1.4 instead of building the flow again in their own folder. Every case of the
# bench runs, the sweeps at 0.625 ns included.
[[fault]]
patch = "tests/faults/occ_scan_enable_unqualified.patch"
command = "make -s fs14_occ_faults BUILD=build/fault_1.4 OCC_NETLIST=build/usb4_decode/results/asap7/usb4_decode/full_scan/6_final.v OCC_LAYOUT=build/usb4_decode/results/asap7/usb4_decode/full_scan/6_final.odb OCC_SPEF=build/usb4_decode/results/asap7/usb4_decode/full_scan/6_final.spef"
needs = ["build/usb4_decode/results/asap7/usb4_decode/full_scan/6_final.v", "build/usb4_decode/results/asap7/usb4_decode/full_scan/6_final.odb", "build/usb4_decode/results/asap7/usb4_decode/full_scan/6_final.spef"]
says = "BENCH FAIL"

[[fault]]
patch = "tests/faults/occ_third_capture_pulse.patch"
command = "make -s fs14_occ_faults BUILD=build/fault_1.4 OCC_NETLIST=build/usb4_decode/results/asap7/usb4_decode/full_scan/6_final.v OCC_LAYOUT=build/usb4_decode/results/asap7/usb4_decode/full_scan/6_final.odb OCC_SPEF=build/usb4_decode/results/asap7/usb4_decode/full_scan/6_final.spef"
needs = ["build/usb4_decode/results/asap7/usb4_decode/full_scan/6_final.v", "build/usb4_decode/results/asap7/usb4_decode/full_scan/6_final.odb", "build/usb4_decode/results/asap7/usb4_decode/full_scan/6_final.spef"]
says = "BENCH FAIL"

# FAULTS IN THE LOGIC OF RELEASE 1.1
# The three faults in the header-error logic of release 1.1, planted in the copy of 1.4.
[[fault]]
patch = "tests/faults/fs14_collision_flag_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/fs14_rx_reset_clears_flags.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/fs14_id_release_1_0.patch"
fails = "bench"

# LATE SYNCHRONIZER RESOLUTION
# The same bench with the synchronizer model bound into every sync_2ff, so that each changing bit
# can resolve one cycle late, a monitor of the parser's header queue bound into path_context and a
# check of the crossing FIFO write pointers' Gray code bound into crossing_fifo_writer.
# The binds reach inside the design, so these runs stand apart from the main bench.
[[extra_bench]]
top = "usb4_decode_tb"
files = ["build/usb4_decode/full_scan_source/model/usb4_decode_model_pkg.sv", "build/usb4_decode/full_scan_source/tb/sync_model_pkg.sv", "build/usb4_decode/full_scan_source/tb/sync_late_resolution.sv", "build/usb4_decode/full_scan_source/tb/header_queue_monitor.sv", "build/usb4_decode/full_scan_source/tb/gray_pointer_monitor.sv", "build/usb4_decode/full_scan_source/tb/usb4_decode_stimulus_pkg.sv", "build/usb4_decode/full_scan_source/tb/usb4_decode_checker_pkg.sv", "build/usb4_decode/full_scan_source/tb/usb4_decode_tb.sv"]
plusargs = [
  "+test=workload +sync_late_seed=3 +require_queue_overlap",
  "+test=context_order +sync_late_seed=7 +burst_rounds=24 +require_queue_overlap +require_config_due",
  "+test=reset_core +sync_late_seed=11",
  "+test=reset_rx +sync_late_seed=13",
  "+test=reset_both +verilator+rand+reset+2 +verilator+seed+3 +scan_clk_stopped +sync_late_seed=17",
]

# CASES OF THE 1.4 REPAIRS
# The main bench with the three cases that show the repairs of 1.4 at the ports. The bench of the
# design description holds the twelve runs that sign-off allows it, so these run here.
[[extra_bench]]
top = "usb4_decode_tb"
files = ["build/usb4_decode/full_scan_source/model/usb4_decode_model_pkg.sv", "build/usb4_decode/full_scan_source/tb/sync_model_pkg.sv", "build/usb4_decode/full_scan_source/tb/usb4_decode_stimulus_pkg.sv", "build/usb4_decode/full_scan_source/tb/usb4_decode_checker_pkg.sv", "build/usb4_decode/full_scan_source/tb/usb4_decode_tb.sv"]
plusargs = [
  "+test=hunting_idle",
  "+test=trigger_ctrl_enable",
  "+test=status_rx_reset",
]

# COVERAGE
[[coverage.exclude]]
module = "config_port"
text = ["if (access_answered) begin"]
reason = "the path context raises its answer in the cycle after it takes the access, so the port never waits a second cycle in STATE_ACCESS_WAIT"

[[coverage.exclude]]
module = "crossing_fifo_reader"
text = ["default: begin"]
reason = "the reader state takes only its three codes once clocked; the fourth can only be a power-up value, which no input produces"

# MUTANTS
# Survivors of the mutant runs, which simulate the flattened design without the late-resolution
# binds or scan chains; they stay survivors here rather than held out. Each is also planted by
# hand (tests/survivors/) and caught there by a late-resolution run or a unit bench (make survivors):
# - path_context result_from_op_q without do_config_q: it shows only when a path configuration,
#   with no packet since the last context access or reset, waits two cycles in the header queue
#   and is due while only the result register holds it. That wait needs two words in adjacent
#   core cycles, which the crossing delivers only when a synchronizer bit resolves late. The
#   late-resolution model of the bench is bound into sync_2ff and path_context, and the mutant
#   runs simulate a flattened design that contains neither, so their synchronizers resolve on
#   time. Applied by hand to the RTL, the mutant fails context_order with +sync_late_seed=7
#   +burst_rounds=24 (stamps of three path configurations wrong) and passes without the model.
# - path_context bank_select_q enable stuck at 1: the select then loads bank_hit at the first
#   edge of a reset, which puts one bank word into the result register and entry 0 for one
#   cycle. bank_hit is low from the second edge, so every later reset edge writes zeros over it,
#   long before the 8-cycle minimum of the specification ends.
# - the read clock gate of a register file with its clock inverted: the macro then reads at the
#   falling edge of the cycle that asks for the word, half a cycle early, and the reader's data
#   register takes the word one edge early. It holds it until read_valid rises unless a second read
#   follows in the next cycle, and reads come at most once in two core cycles while each word takes
#   one rx_clk cycle (2.25 core cycles) to write, except when a synchronizer bit resolves late,
#   which only the late-resolution runs model and the mutant runs do not contain.
# - reset_sync functional stuck at 1 in the receive domain: it differs only in test mode, where
#   the receive-domain reset then stays asserted for three receive-domain edges after rx_rst_n
#   rises (the synchronizer's two and the domain register's) instead of following the port.
#   Those edges are capture or shift pulses, whose result is seen only through the scan chains,
#   which the RTL does not contain. The unit bench of the synchronizer catches it.
