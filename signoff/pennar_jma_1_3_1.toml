# ----------------------------------------------------------------------
# pennar_jma_1_3_1.toml   Sign-off configuration of release 1.3.1
# ----------------------------------------------------------------------

include = "signoff/pennar_jma_1600.limits.toml"
design  = "grade/design.json"

# The flavour ECO's folder, beside the 1.3 layout that it starts from
[vars]
layout = "build/pennar_jma_1_3_1"
start  = "build/pennar_jma_1600"

[files]
synth = "build/pennar_jma_eco/synth/synth.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ----------------------------------------------------------------------
# Flavour change
# ----------------------------------------------------------------------

[frozen]
start  = "$start/final.def"
keep   = ["ports", "placement", "clock_tree", "logic", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.3.1 is the routed 1.3 layout with the core reset synchronizer's first flop swapped in place to its SLVT twin, which shares footprint and pin shapes (the register request's two flops are on SLVT in 1.3 already): no cell moves and no wire changes"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# u_core_reset.meta_q
[[goal]]
figure = "cells_resized"
min    = 1
max    = 1

[[goal]]
figure = "nets_rerouted"
max    = 0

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

# Committed by make 1.3.1-views-release, rebuilt by make 1.3.1-views
[[rebuilt]]
committed = "views/1.3.1/pennar_jma.lef"
built     = "$layout/views/pennar_jma.lef"

[[rebuilt]]
committed = "views/1.3.1/pennar_jma_slow.lib"
built     = "$layout/views/pennar_jma_slow.lib"

[[rebuilt]]
committed = "views/1.3.1/pennar_jma_typical.lib"
built     = "$layout/views/pennar_jma_typical.lib"

[[rebuilt]]
committed = "views/1.3.1/pennar_jma_fast.lib"
built     = "$layout/views/pennar_jma_fast.lib"

[[rebuilt]]
committed = "views/1.3.1/pennar_jma_shift_slow.lib"
built     = "$layout/views/pennar_jma_shift_slow.lib"

[[rebuilt]]
committed = "views/1.3.1/pennar_jma_shift_fast.lib"
built     = "$layout/views/pennar_jma_shift_fast.lib"
