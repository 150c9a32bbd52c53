include = "signoff/galatea_msr_1250.limits.toml"
design = "grade/design.json"
patience = 3

[files]
synth = "build/g1250/flow/1_synth.v"
odb = "build/g1250/flow/6_final.odb"
gds = "build/g1250/flow/6_final.gds"

# DROP-IN FOOTPRINT
# The grade is a full build, so only the footprint is held to the 1.125 GHz block's
# floorplan database.
[frozen]
start = "build/flow/2_floorplan.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/galatea_msr_1250_func.sdc", "constraints/galatea_msr_func_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/galatea_msr_shift.sdc"]

# SCAN PORTS IN THE FUNCTIONAL MODE
# The specification budgets the scan ports in shift only. In func they keep
# the same share, 40%, of the cclk period, as the SDC sets them: 320 ps.
[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.32]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.32]

# MACROS
[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones and are stitched into eight chains after global placement; the RTL drives scan_out low"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["evt_data[63]"]
reason = "event kinds run from 1 to 5, so the top bit of the four-bit kind field is always low"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[14]", "hwdata[15]", "hwdata[19]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "NONSEQ and SEQ are both taken as single transfers, so htrans[0] is not needed; no writable register field uses write data bits 14, 15, 19 or 21 to 31"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where scan chains 0 to 4 leave their lane or AHB clock for cclk; each holds the shifted bit for half a cycle"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["*.write_gray*", "*.read_gray*"]
reason = "lane FIFO pointers, 6-bit Gray, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_reset.u_second"]
reason = "each lane's reset state into the core through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*request_toggle*", "*ahb_reset_state*", "*acknowledge_toggle*", "*core_reset_state*", "*reset_echo*"]
reason = "request and acknowledge toggles, the reset state of each side and the reset echo, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*.request_address*", "*.request_write*", "*.request_commit*", "*.request_data*", "*.shadow_*"]
reason = "request and shadow configuration, held on the AHB side until the core has seen the request toggle"

[[crossing]]
scheme = "qualified"
from = ["*.response_data*", "*.response_ok*"]
reason = "response, held in the core until the AHB side has seen the acknowledge toggle"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core and lane reset, asserted at once and released by a reset synchronizer on each clock"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers, and rst_n is then timed as an input against cclk"

# The merges run on the grade's cases, the grade's two stress cases
# (specification, The 1.25 GHz grade, Cases of the grade) and the corner cases
# at 800 ps (specification, Releases, Corner cases). The main bench holds the
# twelve runs that the command allows.
[[extra_bench]]
top = "galatea_msr_tb"
files = ["build/src/tb/galatea_msr_tb.sv"]
plusargs = ["+test=merges +cases=tests/cases/g1250/", "+test=turns +cases=tests/cases/g1250_stress/",
            "+test=credit +cases=tests/cases/g1250_stress/", "+test=failword +cases=tests/cases/g1250_corner/",
            "+test=fitafter +cases=tests/cases/g1250_corner/", "+test=overlong +cases=tests/cases/g1250_corner/",
            "+test=answerreset +cases=tests/cases/g1250_corner/"]
