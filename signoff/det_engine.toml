# =============================================================================
# det_engine.toml
# Sign-off configuration of the engine partition
# =============================================================================

include = "signoff/det_engine.limits.toml"
design  = "designs/det_engine.json"

[files]
synth = "build/det_engine/1_synth.v"
odb   = "build/det_engine/6_final.odb"
gds   = "build/det_engine/6_final.gds"

# -----------------------------------------------------------------------------
# Decks
# -----------------------------------------------------------------------------
# The kit's deck runs on sampled windows. The M4 height rule runs over the
# whole die as well, since it covers every macro via landing of the grid.
[decks]
own = ["signoff/rules/m4_parity.drc"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/det_engine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/det_engine.shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Every port is registered on both sides of the engine boundary. The outside
# has 700 ps for the top's flop and the channel wire.
[[timing.port]]
name      = ["lane_*", "levels*", "busy", "llr_room", "out_*", "scan_in*", "scan_out*"]
input_ns  = [0.0, 0.700]
output_ns = [0.0, 0.700]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# The reset and the scan enable reach every flop, so the outside has less.
[[timing.port]]
name      = ["rst_n", "scan_en"]
input_ns  = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = ["*"]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# The top's reorder banks, which the engine's bench simulates around it
[[macro]]
name  = "fakeram7_64x21"
model = ["macros/fakeram7_64x21.v"]

# -----------------------------------------------------------------------------
# Inserted logic
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and their chains are made in the floorplan and placement steps; the RTL leaves scan_in unread and ties scan_out low"
