# ----------------------------------------------------------------------
# pennar_jma_1600.toml   Sign-off configuration of release 1.3
# ----------------------------------------------------------------------

include = "signoff/pennar_jma_1600.limits.toml"
design  = "grade/design.json"

# The 1.1 netlist laid out in the 1.0 outline at 625 ps
[vars]
layout = "build/pennar_jma_1600"

[files]
synth = "build/pennar_jma_eco/synth/synth.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

# The functional SDC takes the grade's period from this variable
[[mode]]
name = "func"
sdc  = ["constraints/pennar_jma_func.sdc"]
vars = { JMA_CLK_PERIOD_PS = "625" }

[[mode]]
name = "shift"
sdc  = ["constraints/pennar_jma_shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "in shift mode the scan multiplexer stands before the first stage of each reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "outside pins, each read only by its two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_port.xreq", "u_regs.xack"]
reason = "register-port handshake; request and acknowledge each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_port.xaddr", "u_port.xwdata", "u_port.xwe", "u_regs.xrdata"]
reason = "held stable in the source domain from before the request rises until the acknowledge falls"

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# Committed by make grade-views-release, rebuilt by make grade-views
[[rebuilt]]
committed = "views/1.3/pennar_jma.lef"
built     = "$layout/views/pennar_jma.lef"

[[rebuilt]]
committed = "views/1.3/pennar_jma_slow.lib"
built     = "$layout/views/pennar_jma_slow.lib"

[[rebuilt]]
committed = "views/1.3/pennar_jma_typical.lib"
built     = "$layout/views/pennar_jma_typical.lib"

[[rebuilt]]
committed = "views/1.3/pennar_jma_fast.lib"
built     = "$layout/views/pennar_jma_fast.lib"

[[rebuilt]]
committed = "views/1.3/pennar_jma_shift_slow.lib"
built     = "$layout/views/pennar_jma_shift_slow.lib"

[[rebuilt]]
committed = "views/1.3/pennar_jma_shift_fast.lib"
built     = "$layout/views/pennar_jma_shift_fast.lib"
