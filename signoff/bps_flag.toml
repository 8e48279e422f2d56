# ===========================================================================
# bps_flag.toml : sign-off of release 1.1, the saturation-flag ECO
# ===========================================================================

include = "signoff/bps.limits.toml"
design  = "eco/design.json"
patience = 4

# ---------------------------------------------------------------------------
# Built views
# ---------------------------------------------------------------------------
# The ECO edits release 1.0's signed-off database into the variant flag.
# The reference of the equivalence check is the patched RTL, synthesized
# with the frozen flow's settings.
[vars]
variant = "flag"

[files]
synth = "build/eco/synth/results/asap7/bps/base/1_2_yosys.v"
odb   = "build/bps/results/asap7/bps/$variant/6_final.odb"
gds   = "build/bps/results/asap7/bps/$variant/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bps.sdc", "constraints/bps_scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bps.sdc", "constraints/bps_scan.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after synthesis, and the ECO's new flops join those chains"

# ---------------------------------------------------------------------------
# Constant outputs
# ---------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["rsp_data[2]"]
reason = "bit 2 of the response word's type field is zero in every defined type (8, 9 and 3)"

# ---------------------------------------------------------------------------
# Frozen layout
# ---------------------------------------------------------------------------
# Everything of release 1.0 that the change must leave alone. The four new
# registers are the only new sinks of the clock tree.
[frozen]
start  = "build/bps/results/asap7/bps/eco/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "accumulator.saturated_q[0]$_DFFE_PP_",
  "accumulator.saturated_q[1]$_DFFE_PP_",
  "search.pending_saturated$_DFFE_PP_",
  "search.active_saturated$_DFFE_PP_",
]
reason = "the saturation flag adds two context flags on the accumulator's word-register clock and the search's queue-slot and active flags on the free-running clock; these are the clock tree's only new sinks"

# ---------------------------------------------------------------------------
# ECO goals
# ---------------------------------------------------------------------------
# At most twice the 26 planned cells (4 registers and 22 gates), hold and
# repair buffers counted, and no start cell moved or removed.
[[goal]]
figure = "cells_added"
max    = 52

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

# ---------------------------------------------------------------------------
# Coverage and mutants
# ---------------------------------------------------------------------------
[[coverage.exclude]]
module = "bps_normalizer"
text   = ["if (power_any[31]) begin"]
reason = "a power is a sum of non-negative products that saturates at 2^31 - 1, so bit 31 of a stored power is never set"
