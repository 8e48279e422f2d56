# ===========================================================================
# bps_1200.toml : sign-off of release 2.0, the 1.2 GHz grade
# ===========================================================================

include = "signoff/bps_1200.limits.toml"
design  = "grade/design.json"
patience = 4

# ---------------------------------------------------------------------------
# Built views
# ---------------------------------------------------------------------------
# The grade's ECO stage writes the signed-off database. Its own extraction
# run reads the routed database of the flow with -D variant=base.
[vars]
variant = "eco"

[files]
synth = "build/grade/results/asap7/bps/base/1_2_yosys.v"
odb   = "build/grade/results/asap7/bps/$variant/6_final.odb"
gds   = "build/grade/results/asap7/bps/$variant/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bps.sdc", "constraints/bps_scan.sdc"]
vars = { BPS_FUNC_PERIOD = "833" }

[[mode]]
name = "shift"
sdc  = ["constraints/bps.sdc", "constraints/bps_scan.sdc"]
vars = { BPS_FUNC_PERIOD = "833" }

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
reason = "scan flops are swapped in and chains stitched by the flow after synthesis"

# ---------------------------------------------------------------------------
# Constant outputs
# ---------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["rsp_data[2]"]
reason = "bit 2 of the response word's type field is zero in every defined type (8, 9 and 3)"

# ---------------------------------------------------------------------------
# Released outline and pins
# ---------------------------------------------------------------------------
# The grade drops into release 1.1's place on the die, so its ports, pin
# shapes, pin order and outline are those of release 1.1's database.
[frozen]
start  = "build/bps/results/asap7/bps/flag/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.2 GHz grade replaces release 1.1 in the same place on the die"

# ---------------------------------------------------------------------------
# Coverage
# ---------------------------------------------------------------------------
[[coverage.exclude]]
module = "bps_normalizer"
text   = ["if (power_any[31]) begin"]
reason = "a power is a sum of non-negative products that saturates at 2^31 - 1, so bit 31 of a stored power is never set"
