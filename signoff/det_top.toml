# =============================================================================
# det_top.toml
# Sign-off configuration of the detector top level
# =============================================================================

include  = "signoff/det_top.limits.toml"
design   = "designs/det_top.json"
patience = 4

[vars]
engine_views = "build/det_engine/views"

[files]
synth = "build/det_top/1_synth.v"
odb   = "build/det_top/6_final.odb"
gds   = "build/det_top/6_final.gds"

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
sdc  = ["constraints/det_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/det_top.shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x21"
model = ["macros/fakeram7_64x21.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# The engine's views are written from its routed database with the
# parasitics of its finish stage, one corner a session.
[[macro]]
name = "det_engine"
lef  = "$engine_views/det_engine.lef"
gds  = "build/det_engine/6_final.gds"
lib  = { slow = "$engine_views/det_engine_slow.lib", typical = "$engine_views/det_engine_typical.lib", fast = "$engine_views/det_engine_fast.lib" }

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps flops for scan flops and stitches the top's chains after global placement"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["hburst", "hprot", "htrans[0]", "hwdata[14]", "hwdata[15]", "hwdata[22]", "hwdata[23]", "hwdata[30]", "hwdata[31]"]
reason = "AHB-Lite carries them, and the slave needs none of them: it takes no burst or protection information, tells a transfer from idle by htrans[1] alone, and its registers have no field at these data bits"

[[allow]]
what   = "constant_output"
names  = ["hrdata[23]", "hrdata[31]"]
reason = "no register has a field at read-data bits 23 and 31, and the ID value is 0 there, so both always read 0 as the register map specifies"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
# The shift mode holds rst_n released by case analysis, so it has no reset
# crossing of its own.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "detector reset, asynchronous at the pin, asserted and released through the two-stage reset synchronizers u_reset_sync and u_port_reset_sync, whose flops have no reset of their own"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.u_slave.request"]
reason = "configuration request of the four-phase handshake, a level held until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.u_load.acknowledge", "u_config.u_load.ask", "u_config.u_load.loaded", "u_config.u_load.detector_empty"]
reason = "handshake acknowledge, load request and the STATUS bits LOADED and EMPTY, independent one-bit levels, each from its own flop"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.u_sectors.gray", "u_config.u_sectors.count[15]"]
reason = "SECTORS count in Gray code from a register, one bit changing per sector, and cleared by the detector reset in one step. The Gray code's top bit equals the binary count's, so synthesis keeps one register, count[15], for both"

[[crossing]]
scheme = "qualified"
from   = ["u_config.u_slave.held_taps", "u_config.u_slave.held_quarter"]
reason = "held copy, written only as the request rises and unchanged until the acknowledge is seen, and loaded only with an enable built from the output of u_config.u_request_sync"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# Feed points on the M9 straps under each bump pad, from the bump array of
# the floorplan (its report power_sources.toml).
[power]
sources.VDD = [
    ["M9", 24.000, 22.940],
    ["M9", 24.000, 30.940],
    ["M9", 32.000, 22.940],
    ["M9", 32.000, 30.940],
    ["M9", 64.000, 22.940],
    ["M9", 64.000, 30.940],
    ["M9", 72.000, 22.940],
    ["M9", 72.000, 30.940],
    ["M9", 104.000, 22.940],
    ["M9", 104.000, 30.940],
    ["M9", 112.000, 22.940],
    ["M9", 112.000, 30.940],
    ["M9", 144.000, 22.940],
    ["M9", 144.000, 30.940],
    ["M9", 152.000, 22.940],
    ["M9", 152.000, 30.940],
    ["M9", 24.000, 52.940],
    ["M9", 24.000, 60.940],
    ["M9", 32.000, 52.940],
    ["M9", 32.000, 60.940],
    ["M9", 64.000, 52.940],
    ["M9", 64.000, 60.940],
    ["M9", 72.000, 52.940],
    ["M9", 72.000, 60.940],
    ["M9", 104.000, 52.940],
    ["M9", 104.000, 60.940],
    ["M9", 112.000, 52.940],
    ["M9", 112.000, 60.940],
    ["M9", 144.000, 52.940],
    ["M9", 144.000, 60.940],
    ["M9", 152.000, 52.940],
    ["M9", 152.000, 60.940],
    ["M9", 24.000, 82.940],
    ["M9", 24.000, 90.940],
    ["M9", 32.000, 82.940],
    ["M9", 32.000, 90.940],
    ["M9", 64.000, 82.940],
    ["M9", 64.000, 90.940],
    ["M9", 72.000, 82.940],
    ["M9", 72.000, 90.940],
    ["M9", 104.000, 82.940],
    ["M9", 104.000, 90.940],
    ["M9", 112.000, 82.940],
    ["M9", 112.000, 90.940],
    ["M9", 144.000, 82.940],
    ["M9", 144.000, 90.940],
    ["M9", 152.000, 82.940],
    ["M9", 152.000, 90.940],
    ["M9", 24.000, 112.940],
    ["M9", 24.000, 120.940],
    ["M9", 32.000, 112.940],
    ["M9", 32.000, 120.940],
    ["M9", 64.000, 112.940],
    ["M9", 64.000, 120.940],
    ["M9", 72.000, 112.940],
    ["M9", 72.000, 120.940],
    ["M9", 104.000, 112.940],
    ["M9", 104.000, 120.940],
    ["M9", 112.000, 112.940],
    ["M9", 112.000, 120.940],
    ["M9", 144.000, 112.940],
    ["M9", 144.000, 120.940],
    ["M9", 152.000, 112.940],
    ["M9", 152.000, 120.940],
    ["M9", 24.000, 142.940],
    ["M9", 24.000, 150.940],
    ["M9", 32.000, 142.940],
    ["M9", 32.000, 150.940],
    ["M9", 64.000, 142.940],
    ["M9", 64.000, 150.940],
    ["M9", 72.000, 142.940],
    ["M9", 72.000, 150.940],
    ["M9", 104.000, 142.940],
    ["M9", 104.000, 150.940],
    ["M9", 112.000, 142.940],
    ["M9", 112.000, 150.940],
    ["M9", 144.000, 142.940],
    ["M9", 144.000, 150.940],
    ["M9", 152.000, 142.940],
    ["M9", 152.000, 150.940],
    ["M9", 24.000, 172.940],
    ["M9", 24.000, 180.940],
    ["M9", 32.000, 172.940],
    ["M9", 32.000, 180.940],
    ["M9", 64.000, 172.940],
    ["M9", 64.000, 180.940],
    ["M9", 72.000, 172.940],
    ["M9", 72.000, 180.940],
    ["M9", 104.000, 172.940],
    ["M9", 104.000, 180.940],
    ["M9", 112.000, 172.940],
    ["M9", 112.000, 180.940],
    ["M9", 144.000, 172.940],
    ["M9", 144.000, 180.940],
    ["M9", 152.000, 172.940],
    ["M9", 152.000, 180.940],
    ["M9", 24.000, 202.940],
    ["M9", 24.000, 210.940],
    ["M9", 32.000, 202.940],
    ["M9", 32.000, 210.940],
    ["M9", 64.000, 202.940],
    ["M9", 64.000, 210.940],
    ["M9", 72.000, 202.940],
    ["M9", 72.000, 210.940],
    ["M9", 104.000, 202.940],
    ["M9", 104.000, 210.940],
    ["M9", 112.000, 202.940],
    ["M9", 112.000, 210.940],
    ["M9", 144.000, 202.940],
    ["M9", 144.000, 210.940],
    ["M9", 152.000, 202.940],
    ["M9", 152.000, 210.940],
    ["M9", 24.000, 232.940],
    ["M9", 24.000, 240.940],
    ["M9", 32.000, 232.940],
    ["M9", 32.000, 240.940],
    ["M9", 64.000, 232.940],
    ["M9", 64.000, 240.940],
    ["M9", 72.000, 232.940],
    ["M9", 72.000, 240.940],
    ["M9", 104.000, 232.940],
    ["M9", 104.000, 240.940],
    ["M9", 112.000, 232.940],
    ["M9", 112.000, 240.940],
    ["M9", 144.000, 232.940],
    ["M9", 144.000, 240.940],
    ["M9", 152.000, 232.940],
    ["M9", 152.000, 240.940],
    ["M9", 24.000, 262.940],
    ["M9", 24.000, 270.940],
    ["M9", 32.000, 262.940],
    ["M9", 32.000, 270.940],
    ["M9", 64.000, 262.940],
    ["M9", 64.000, 270.940],
    ["M9", 72.000, 262.940],
    ["M9", 72.000, 270.940],
    ["M9", 104.000, 262.940],
    ["M9", 104.000, 270.940],
    ["M9", 112.000, 262.940],
    ["M9", 112.000, 270.940],
    ["M9", 144.000, 262.940],
    ["M9", 144.000, 270.940],
    ["M9", 152.000, 262.940],
    ["M9", 152.000, 270.940],
    ["M9", 24.000, 292.940],
    ["M9", 24.000, 300.940],
    ["M9", 32.000, 292.940],
    ["M9", 32.000, 300.940],
    ["M9", 64.000, 292.940],
    ["M9", 64.000, 300.940],
    ["M9", 72.000, 292.940],
    ["M9", 72.000, 300.940],
    ["M9", 104.000, 292.940],
    ["M9", 104.000, 300.940],
    ["M9", 112.000, 292.940],
    ["M9", 112.000, 300.940],
    ["M9", 144.000, 292.940],
    ["M9", 144.000, 300.940],
    ["M9", 152.000, 292.940],
    ["M9", 152.000, 300.940],
    ["M9", 24.000, 322.940],
    ["M9", 24.000, 330.940],
    ["M9", 32.000, 322.940],
    ["M9", 32.000, 330.940],
    ["M9", 64.000, 322.940],
    ["M9", 64.000, 330.940],
    ["M9", 72.000, 322.940],
    ["M9", 72.000, 330.940],
    ["M9", 104.000, 322.940],
    ["M9", 104.000, 330.940],
    ["M9", 112.000, 322.940],
    ["M9", 112.000, 330.940],
    ["M9", 144.000, 322.940],
    ["M9", 144.000, 330.940],
    ["M9", 152.000, 322.940],
    ["M9", 152.000, 330.940],
    ["M9", 24.000, 352.940],
    ["M9", 24.000, 360.940],
    ["M9", 32.000, 352.940],
    ["M9", 32.000, 360.940],
    ["M9", 64.000, 352.940],
    ["M9", 64.000, 360.940],
    ["M9", 72.000, 352.940],
    ["M9", 72.000, 360.940],
    ["M9", 104.000, 352.940],
    ["M9", 104.000, 360.940],
    ["M9", 112.000, 352.940],
    ["M9", 112.000, 360.940],
    ["M9", 144.000, 352.940],
    ["M9", 144.000, 360.940],
    ["M9", 152.000, 352.940],
    ["M9", 152.000, 360.940],
    ["M9", 24.000, 382.940],
    ["M9", 24.000, 390.940],
    ["M9", 32.000, 382.940],
    ["M9", 32.000, 390.940],
    ["M9", 64.000, 382.940],
    ["M9", 64.000, 390.940],
    ["M9", 72.000, 382.940],
    ["M9", 72.000, 390.940],
    ["M9", 104.000, 382.940],
    ["M9", 104.000, 390.940],
    ["M9", 112.000, 382.940],
    ["M9", 112.000, 390.940],
    ["M9", 144.000, 382.940],
    ["M9", 144.000, 390.940],
    ["M9", 152.000, 382.940],
    ["M9", 152.000, 390.940],
    ["M9", 24.000, 412.940],
    ["M9", 24.000, 420.940],
    ["M9", 32.000, 412.940],
    ["M9", 32.000, 420.940],
    ["M9", 64.000, 412.940],
    ["M9", 64.000, 420.940],
    ["M9", 72.000, 412.940],
    ["M9", 72.000, 420.940],
    ["M9", 104.000, 412.940],
    ["M9", 104.000, 420.940],
    ["M9", 112.000, 412.940],
    ["M9", 112.000, 420.940],
    ["M9", 144.000, 412.940],
    ["M9", 144.000, 420.940],
    ["M9", 152.000, 412.940],
    ["M9", 152.000, 420.940],
]
sources.VSS = [
    ["M9", 4.000, 7.940],
    ["M9", 4.000, 15.940],
    ["M9", 12.000, 7.940],
    ["M9", 12.000, 15.940],
    ["M9", 44.000, 7.940],
    ["M9", 44.000, 15.940],
    ["M9", 52.000, 7.940],
    ["M9", 52.000, 15.940],
    ["M9", 84.000, 7.940],
    ["M9", 84.000, 15.940],
    ["M9", 92.000, 7.940],
    ["M9", 92.000, 15.940],
    ["M9", 124.000, 7.940],
    ["M9", 124.000, 15.940],
    ["M9", 132.000, 7.940],
    ["M9", 132.000, 15.940],
    ["M9", 4.000, 37.940],
    ["M9", 4.000, 45.940],
    ["M9", 12.000, 37.940],
    ["M9", 12.000, 45.940],
    ["M9", 44.000, 37.940],
    ["M9", 44.000, 45.940],
    ["M9", 52.000, 37.940],
    ["M9", 52.000, 45.940],
    ["M9", 84.000, 37.940],
    ["M9", 84.000, 45.940],
    ["M9", 92.000, 37.940],
    ["M9", 92.000, 45.940],
    ["M9", 124.000, 37.940],
    ["M9", 124.000, 45.940],
    ["M9", 132.000, 37.940],
    ["M9", 132.000, 45.940],
    ["M9", 4.000, 67.940],
    ["M9", 4.000, 75.940],
    ["M9", 12.000, 67.940],
    ["M9", 12.000, 75.940],
    ["M9", 44.000, 67.940],
    ["M9", 44.000, 75.940],
    ["M9", 52.000, 67.940],
    ["M9", 52.000, 75.940],
    ["M9", 84.000, 67.940],
    ["M9", 84.000, 75.940],
    ["M9", 92.000, 67.940],
    ["M9", 92.000, 75.940],
    ["M9", 124.000, 67.940],
    ["M9", 124.000, 75.940],
    ["M9", 132.000, 67.940],
    ["M9", 132.000, 75.940],
    ["M9", 4.000, 97.940],
    ["M9", 4.000, 105.940],
    ["M9", 12.000, 97.940],
    ["M9", 12.000, 105.940],
    ["M9", 44.000, 97.940],
    ["M9", 44.000, 105.940],
    ["M9", 52.000, 97.940],
    ["M9", 52.000, 105.940],
    ["M9", 84.000, 97.940],
    ["M9", 84.000, 105.940],
    ["M9", 92.000, 97.940],
    ["M9", 92.000, 105.940],
    ["M9", 124.000, 97.940],
    ["M9", 124.000, 105.940],
    ["M9", 132.000, 97.940],
    ["M9", 132.000, 105.940],
    ["M9", 4.000, 127.940],
    ["M9", 4.000, 135.940],
    ["M9", 12.000, 127.940],
    ["M9", 12.000, 135.940],
    ["M9", 44.000, 127.940],
    ["M9", 44.000, 135.940],
    ["M9", 52.000, 127.940],
    ["M9", 52.000, 135.940],
    ["M9", 84.000, 127.940],
    ["M9", 84.000, 135.940],
    ["M9", 92.000, 127.940],
    ["M9", 92.000, 135.940],
    ["M9", 124.000, 127.940],
    ["M9", 124.000, 135.940],
    ["M9", 132.000, 127.940],
    ["M9", 132.000, 135.940],
    ["M9", 4.000, 157.940],
    ["M9", 4.000, 165.940],
    ["M9", 12.000, 157.940],
    ["M9", 12.000, 165.940],
    ["M9", 44.000, 157.940],
    ["M9", 44.000, 165.940],
    ["M9", 52.000, 157.940],
    ["M9", 52.000, 165.940],
    ["M9", 84.000, 157.940],
    ["M9", 84.000, 165.940],
    ["M9", 92.000, 157.940],
    ["M9", 92.000, 165.940],
    ["M9", 124.000, 157.940],
    ["M9", 124.000, 165.940],
    ["M9", 132.000, 157.940],
    ["M9", 132.000, 165.940],
    ["M9", 4.000, 187.940],
    ["M9", 4.000, 195.940],
    ["M9", 12.000, 187.940],
    ["M9", 12.000, 195.940],
    ["M9", 44.000, 187.940],
    ["M9", 44.000, 195.940],
    ["M9", 52.000, 187.940],
    ["M9", 52.000, 195.940],
    ["M9", 84.000, 187.940],
    ["M9", 84.000, 195.940],
    ["M9", 92.000, 187.940],
    ["M9", 92.000, 195.940],
    ["M9", 124.000, 187.940],
    ["M9", 124.000, 195.940],
    ["M9", 132.000, 187.940],
    ["M9", 132.000, 195.940],
    ["M9", 4.000, 217.940],
    ["M9", 4.000, 225.940],
    ["M9", 12.000, 217.940],
    ["M9", 12.000, 225.940],
    ["M9", 44.000, 217.940],
    ["M9", 44.000, 225.940],
    ["M9", 52.000, 217.940],
    ["M9", 52.000, 225.940],
    ["M9", 84.000, 217.940],
    ["M9", 84.000, 225.940],
    ["M9", 92.000, 217.940],
    ["M9", 92.000, 225.940],
    ["M9", 124.000, 217.940],
    ["M9", 124.000, 225.940],
    ["M9", 132.000, 217.940],
    ["M9", 132.000, 225.940],
    ["M9", 4.000, 247.940],
    ["M9", 4.000, 255.940],
    ["M9", 12.000, 247.940],
    ["M9", 12.000, 255.940],
    ["M9", 44.000, 247.940],
    ["M9", 44.000, 255.940],
    ["M9", 52.000, 247.940],
    ["M9", 52.000, 255.940],
    ["M9", 84.000, 247.940],
    ["M9", 84.000, 255.940],
    ["M9", 92.000, 247.940],
    ["M9", 92.000, 255.940],
    ["M9", 124.000, 247.940],
    ["M9", 124.000, 255.940],
    ["M9", 132.000, 247.940],
    ["M9", 132.000, 255.940],
    ["M9", 4.000, 277.940],
    ["M9", 4.000, 285.940],
    ["M9", 12.000, 277.940],
    ["M9", 12.000, 285.940],
    ["M9", 44.000, 277.940],
    ["M9", 44.000, 285.940],
    ["M9", 52.000, 277.940],
    ["M9", 52.000, 285.940],
    ["M9", 84.000, 277.940],
    ["M9", 84.000, 285.940],
    ["M9", 92.000, 277.940],
    ["M9", 92.000, 285.940],
    ["M9", 124.000, 277.940],
    ["M9", 124.000, 285.940],
    ["M9", 132.000, 277.940],
    ["M9", 132.000, 285.940],
    ["M9", 4.000, 307.940],
    ["M9", 4.000, 315.940],
    ["M9", 12.000, 307.940],
    ["M9", 12.000, 315.940],
    ["M9", 44.000, 307.940],
    ["M9", 44.000, 315.940],
    ["M9", 52.000, 307.940],
    ["M9", 52.000, 315.940],
    ["M9", 84.000, 307.940],
    ["M9", 84.000, 315.940],
    ["M9", 92.000, 307.940],
    ["M9", 92.000, 315.940],
    ["M9", 124.000, 307.940],
    ["M9", 124.000, 315.940],
    ["M9", 132.000, 307.940],
    ["M9", 132.000, 315.940],
    ["M9", 4.000, 337.940],
    ["M9", 4.000, 345.940],
    ["M9", 12.000, 337.940],
    ["M9", 12.000, 345.940],
    ["M9", 44.000, 337.940],
    ["M9", 44.000, 345.940],
    ["M9", 52.000, 337.940],
    ["M9", 52.000, 345.940],
    ["M9", 84.000, 337.940],
    ["M9", 84.000, 345.940],
    ["M9", 92.000, 337.940],
    ["M9", 92.000, 345.940],
    ["M9", 124.000, 337.940],
    ["M9", 124.000, 345.940],
    ["M9", 132.000, 337.940],
    ["M9", 132.000, 345.940],
    ["M9", 4.000, 367.940],
    ["M9", 4.000, 375.940],
    ["M9", 12.000, 367.940],
    ["M9", 12.000, 375.940],
    ["M9", 44.000, 367.940],
    ["M9", 44.000, 375.940],
    ["M9", 52.000, 367.940],
    ["M9", 52.000, 375.940],
    ["M9", 84.000, 367.940],
    ["M9", 84.000, 375.940],
    ["M9", 92.000, 367.940],
    ["M9", 92.000, 375.940],
    ["M9", 124.000, 367.940],
    ["M9", 124.000, 375.940],
    ["M9", 132.000, 367.940],
    ["M9", 132.000, 375.940],
    ["M9", 4.000, 397.940],
    ["M9", 4.000, 405.940],
    ["M9", 12.000, 397.940],
    ["M9", 12.000, 405.940],
    ["M9", 44.000, 397.940],
    ["M9", 44.000, 405.940],
    ["M9", 52.000, 397.940],
    ["M9", 52.000, 405.940],
    ["M9", 84.000, 397.940],
    ["M9", 84.000, 405.940],
    ["M9", 92.000, 397.940],
    ["M9", 92.000, 405.940],
    ["M9", 124.000, 397.940],
    ["M9", 124.000, 405.940],
    ["M9", 132.000, 397.940],
    ["M9", 132.000, 405.940],
    ["M9", 4.000, 427.940],
    ["M9", 4.000, 435.940],
    ["M9", 12.000, 427.940],
    ["M9", 12.000, 435.940],
    ["M9", 44.000, 427.940],
    ["M9", 44.000, 435.940],
    ["M9", 52.000, 427.940],
    ["M9", 52.000, 435.940],
    ["M9", 84.000, 427.940],
    ["M9", 84.000, 435.940],
    ["M9", 92.000, 427.940],
    ["M9", 92.000, 435.940],
    ["M9", 124.000, 427.940],
    ["M9", 124.000, 435.940],
    ["M9", 132.000, 427.940],
    ["M9", 132.000, 435.940],
]
