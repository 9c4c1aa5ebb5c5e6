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
reason = "held copy, written only one hclk edge before the request rises and unchanged until the acknowledge is seen, and loaded only with an enable built from the output of u_config.u_request_sync"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# Feed points on the M9 straps under each bump pad, from the bump array of
# the floorplan (its report power_sources.toml).
[power]
sources.VDD = [
    ["M9", 8.000, 7.940],
    ["M9", 8.000, 15.940],
    ["M9", 16.000, 7.940],
    ["M9", 16.000, 15.940],
    ["M9", 48.000, 7.940],
    ["M9", 48.000, 15.940],
    ["M9", 56.000, 7.940],
    ["M9", 56.000, 15.940],
    ["M9", 88.000, 7.940],
    ["M9", 88.000, 15.940],
    ["M9", 96.000, 7.940],
    ["M9", 96.000, 15.940],
    ["M9", 128.000, 7.940],
    ["M9", 128.000, 15.940],
    ["M9", 136.000, 7.940],
    ["M9", 136.000, 15.940],
    ["M9", 8.000, 37.940],
    ["M9", 8.000, 45.940],
    ["M9", 16.000, 37.940],
    ["M9", 16.000, 45.940],
    ["M9", 48.000, 37.940],
    ["M9", 48.000, 45.940],
    ["M9", 56.000, 37.940],
    ["M9", 56.000, 45.940],
    ["M9", 88.000, 37.940],
    ["M9", 88.000, 45.940],
    ["M9", 96.000, 37.940],
    ["M9", 96.000, 45.940],
    ["M9", 128.000, 37.940],
    ["M9", 128.000, 45.940],
    ["M9", 136.000, 37.940],
    ["M9", 136.000, 45.940],
    ["M9", 8.000, 67.940],
    ["M9", 8.000, 75.940],
    ["M9", 16.000, 67.940],
    ["M9", 16.000, 75.940],
    ["M9", 48.000, 67.940],
    ["M9", 48.000, 75.940],
    ["M9", 56.000, 67.940],
    ["M9", 56.000, 75.940],
    ["M9", 88.000, 67.940],
    ["M9", 88.000, 75.940],
    ["M9", 96.000, 67.940],
    ["M9", 96.000, 75.940],
    ["M9", 128.000, 67.940],
    ["M9", 128.000, 75.940],
    ["M9", 136.000, 67.940],
    ["M9", 136.000, 75.940],
    ["M9", 8.000, 97.940],
    ["M9", 8.000, 105.940],
    ["M9", 16.000, 97.940],
    ["M9", 16.000, 105.940],
    ["M9", 48.000, 97.940],
    ["M9", 48.000, 105.940],
    ["M9", 56.000, 97.940],
    ["M9", 56.000, 105.940],
    ["M9", 88.000, 97.940],
    ["M9", 88.000, 105.940],
    ["M9", 96.000, 97.940],
    ["M9", 96.000, 105.940],
    ["M9", 128.000, 97.940],
    ["M9", 128.000, 105.940],
    ["M9", 136.000, 97.940],
    ["M9", 136.000, 105.940],
    ["M9", 8.000, 127.940],
    ["M9", 8.000, 135.940],
    ["M9", 16.000, 127.940],
    ["M9", 16.000, 135.940],
    ["M9", 48.000, 127.940],
    ["M9", 48.000, 135.940],
    ["M9", 56.000, 127.940],
    ["M9", 56.000, 135.940],
    ["M9", 88.000, 127.940],
    ["M9", 88.000, 135.940],
    ["M9", 96.000, 127.940],
    ["M9", 96.000, 135.940],
    ["M9", 128.000, 127.940],
    ["M9", 128.000, 135.940],
    ["M9", 136.000, 127.940],
    ["M9", 136.000, 135.940],
    ["M9", 8.000, 157.940],
    ["M9", 8.000, 165.940],
    ["M9", 16.000, 157.940],
    ["M9", 16.000, 165.940],
    ["M9", 48.000, 157.940],
    ["M9", 48.000, 165.940],
    ["M9", 56.000, 157.940],
    ["M9", 56.000, 165.940],
    ["M9", 88.000, 157.940],
    ["M9", 88.000, 165.940],
    ["M9", 96.000, 157.940],
    ["M9", 96.000, 165.940],
    ["M9", 128.000, 157.940],
    ["M9", 128.000, 165.940],
    ["M9", 136.000, 157.940],
    ["M9", 136.000, 165.940],
    ["M9", 8.000, 187.940],
    ["M9", 8.000, 195.940],
    ["M9", 16.000, 187.940],
    ["M9", 16.000, 195.940],
    ["M9", 48.000, 187.940],
    ["M9", 48.000, 195.940],
    ["M9", 56.000, 187.940],
    ["M9", 56.000, 195.940],
    ["M9", 88.000, 187.940],
    ["M9", 88.000, 195.940],
    ["M9", 96.000, 187.940],
    ["M9", 96.000, 195.940],
    ["M9", 128.000, 187.940],
    ["M9", 128.000, 195.940],
    ["M9", 136.000, 187.940],
    ["M9", 136.000, 195.940],
    ["M9", 8.000, 217.940],
    ["M9", 8.000, 225.940],
    ["M9", 16.000, 217.940],
    ["M9", 16.000, 225.940],
    ["M9", 48.000, 217.940],
    ["M9", 48.000, 225.940],
    ["M9", 56.000, 217.940],
    ["M9", 56.000, 225.940],
    ["M9", 88.000, 217.940],
    ["M9", 88.000, 225.940],
    ["M9", 96.000, 217.940],
    ["M9", 96.000, 225.940],
    ["M9", 128.000, 217.940],
    ["M9", 128.000, 225.940],
    ["M9", 136.000, 217.940],
    ["M9", 136.000, 225.940],
    ["M9", 8.000, 247.940],
    ["M9", 8.000, 255.940],
    ["M9", 16.000, 247.940],
    ["M9", 16.000, 255.940],
    ["M9", 48.000, 247.940],
    ["M9", 48.000, 255.940],
    ["M9", 56.000, 247.940],
    ["M9", 56.000, 255.940],
    ["M9", 88.000, 247.940],
    ["M9", 88.000, 255.940],
    ["M9", 96.000, 247.940],
    ["M9", 96.000, 255.940],
    ["M9", 128.000, 247.940],
    ["M9", 128.000, 255.940],
    ["M9", 136.000, 247.940],
    ["M9", 136.000, 255.940],
    ["M9", 8.000, 277.940],
    ["M9", 8.000, 285.940],
    ["M9", 16.000, 277.940],
    ["M9", 16.000, 285.940],
    ["M9", 48.000, 277.940],
    ["M9", 48.000, 285.940],
    ["M9", 56.000, 277.940],
    ["M9", 56.000, 285.940],
    ["M9", 88.000, 277.940],
    ["M9", 88.000, 285.940],
    ["M9", 96.000, 277.940],
    ["M9", 96.000, 285.940],
    ["M9", 128.000, 277.940],
    ["M9", 128.000, 285.940],
    ["M9", 136.000, 277.940],
    ["M9", 136.000, 285.940],
    ["M9", 8.000, 307.940],
    ["M9", 8.000, 315.940],
    ["M9", 16.000, 307.940],
    ["M9", 16.000, 315.940],
    ["M9", 48.000, 307.940],
    ["M9", 48.000, 315.940],
    ["M9", 56.000, 307.940],
    ["M9", 56.000, 315.940],
    ["M9", 88.000, 307.940],
    ["M9", 88.000, 315.940],
    ["M9", 96.000, 307.940],
    ["M9", 96.000, 315.940],
    ["M9", 128.000, 307.940],
    ["M9", 128.000, 315.940],
    ["M9", 136.000, 307.940],
    ["M9", 136.000, 315.940],
    ["M9", 8.000, 337.940],
    ["M9", 8.000, 345.940],
    ["M9", 16.000, 337.940],
    ["M9", 16.000, 345.940],
    ["M9", 48.000, 337.940],
    ["M9", 48.000, 345.940],
    ["M9", 56.000, 337.940],
    ["M9", 56.000, 345.940],
    ["M9", 88.000, 337.940],
    ["M9", 88.000, 345.940],
    ["M9", 96.000, 337.940],
    ["M9", 96.000, 345.940],
    ["M9", 128.000, 337.940],
    ["M9", 128.000, 345.940],
    ["M9", 136.000, 337.940],
    ["M9", 136.000, 345.940],
    ["M9", 8.000, 367.940],
    ["M9", 8.000, 375.940],
    ["M9", 16.000, 367.940],
    ["M9", 16.000, 375.940],
    ["M9", 48.000, 367.940],
    ["M9", 48.000, 375.940],
    ["M9", 56.000, 367.940],
    ["M9", 56.000, 375.940],
    ["M9", 88.000, 367.940],
    ["M9", 88.000, 375.940],
    ["M9", 96.000, 367.940],
    ["M9", 96.000, 375.940],
    ["M9", 128.000, 367.940],
    ["M9", 128.000, 375.940],
    ["M9", 136.000, 367.940],
    ["M9", 136.000, 375.940],
    ["M9", 8.000, 397.940],
    ["M9", 8.000, 405.940],
    ["M9", 16.000, 397.940],
    ["M9", 16.000, 405.940],
    ["M9", 48.000, 397.940],
    ["M9", 48.000, 405.940],
    ["M9", 56.000, 397.940],
    ["M9", 56.000, 405.940],
    ["M9", 88.000, 397.940],
    ["M9", 88.000, 405.940],
    ["M9", 96.000, 397.940],
    ["M9", 96.000, 405.940],
    ["M9", 128.000, 397.940],
    ["M9", 128.000, 405.940],
    ["M9", 136.000, 397.940],
    ["M9", 136.000, 405.940],
    ["M9", 8.000, 427.940],
    ["M9", 8.000, 435.940],
    ["M9", 16.000, 427.940],
    ["M9", 16.000, 435.940],
    ["M9", 48.000, 427.940],
    ["M9", 48.000, 435.940],
    ["M9", 56.000, 427.940],
    ["M9", 56.000, 435.940],
    ["M9", 88.000, 427.940],
    ["M9", 88.000, 435.940],
    ["M9", 96.000, 427.940],
    ["M9", 96.000, 435.940],
    ["M9", 128.000, 427.940],
    ["M9", 128.000, 435.940],
    ["M9", 136.000, 427.940],
    ["M9", 136.000, 435.940],
]
sources.VSS = [
    ["M9", 28.000, 22.940],
    ["M9", 28.000, 30.940],
    ["M9", 36.000, 22.940],
    ["M9", 36.000, 30.940],
    ["M9", 68.000, 22.940],
    ["M9", 68.000, 30.940],
    ["M9", 76.000, 22.940],
    ["M9", 76.000, 30.940],
    ["M9", 108.000, 22.940],
    ["M9", 108.000, 30.940],
    ["M9", 116.000, 22.940],
    ["M9", 116.000, 30.940],
    ["M9", 148.000, 22.940],
    ["M9", 148.000, 30.940],
    ["M9", 156.000, 22.940],
    ["M9", 156.000, 30.940],
    ["M9", 28.000, 52.940],
    ["M9", 28.000, 60.940],
    ["M9", 36.000, 52.940],
    ["M9", 36.000, 60.940],
    ["M9", 68.000, 52.940],
    ["M9", 68.000, 60.940],
    ["M9", 76.000, 52.940],
    ["M9", 76.000, 60.940],
    ["M9", 108.000, 52.940],
    ["M9", 108.000, 60.940],
    ["M9", 116.000, 52.940],
    ["M9", 116.000, 60.940],
    ["M9", 148.000, 52.940],
    ["M9", 148.000, 60.940],
    ["M9", 156.000, 52.940],
    ["M9", 156.000, 60.940],
    ["M9", 28.000, 82.940],
    ["M9", 28.000, 90.940],
    ["M9", 36.000, 82.940],
    ["M9", 36.000, 90.940],
    ["M9", 68.000, 82.940],
    ["M9", 68.000, 90.940],
    ["M9", 76.000, 82.940],
    ["M9", 76.000, 90.940],
    ["M9", 108.000, 82.940],
    ["M9", 108.000, 90.940],
    ["M9", 116.000, 82.940],
    ["M9", 116.000, 90.940],
    ["M9", 148.000, 82.940],
    ["M9", 148.000, 90.940],
    ["M9", 156.000, 82.940],
    ["M9", 156.000, 90.940],
    ["M9", 28.000, 112.940],
    ["M9", 28.000, 120.940],
    ["M9", 36.000, 112.940],
    ["M9", 36.000, 120.940],
    ["M9", 68.000, 112.940],
    ["M9", 68.000, 120.940],
    ["M9", 76.000, 112.940],
    ["M9", 76.000, 120.940],
    ["M9", 108.000, 112.940],
    ["M9", 108.000, 120.940],
    ["M9", 116.000, 112.940],
    ["M9", 116.000, 120.940],
    ["M9", 148.000, 112.940],
    ["M9", 148.000, 120.940],
    ["M9", 156.000, 112.940],
    ["M9", 156.000, 120.940],
    ["M9", 28.000, 142.940],
    ["M9", 28.000, 150.940],
    ["M9", 36.000, 142.940],
    ["M9", 36.000, 150.940],
    ["M9", 68.000, 142.940],
    ["M9", 68.000, 150.940],
    ["M9", 76.000, 142.940],
    ["M9", 76.000, 150.940],
    ["M9", 108.000, 142.940],
    ["M9", 108.000, 150.940],
    ["M9", 116.000, 142.940],
    ["M9", 116.000, 150.940],
    ["M9", 148.000, 142.940],
    ["M9", 148.000, 150.940],
    ["M9", 156.000, 142.940],
    ["M9", 156.000, 150.940],
    ["M9", 28.000, 172.940],
    ["M9", 28.000, 180.940],
    ["M9", 36.000, 172.940],
    ["M9", 36.000, 180.940],
    ["M9", 68.000, 172.940],
    ["M9", 68.000, 180.940],
    ["M9", 76.000, 172.940],
    ["M9", 76.000, 180.940],
    ["M9", 108.000, 172.940],
    ["M9", 108.000, 180.940],
    ["M9", 116.000, 172.940],
    ["M9", 116.000, 180.940],
    ["M9", 148.000, 172.940],
    ["M9", 148.000, 180.940],
    ["M9", 156.000, 172.940],
    ["M9", 156.000, 180.940],
    ["M9", 28.000, 202.940],
    ["M9", 28.000, 210.940],
    ["M9", 36.000, 202.940],
    ["M9", 36.000, 210.940],
    ["M9", 68.000, 202.940],
    ["M9", 68.000, 210.940],
    ["M9", 76.000, 202.940],
    ["M9", 76.000, 210.940],
    ["M9", 108.000, 202.940],
    ["M9", 108.000, 210.940],
    ["M9", 116.000, 202.940],
    ["M9", 116.000, 210.940],
    ["M9", 148.000, 202.940],
    ["M9", 148.000, 210.940],
    ["M9", 156.000, 202.940],
    ["M9", 156.000, 210.940],
    ["M9", 28.000, 232.940],
    ["M9", 28.000, 240.940],
    ["M9", 36.000, 232.940],
    ["M9", 36.000, 240.940],
    ["M9", 68.000, 232.940],
    ["M9", 68.000, 240.940],
    ["M9", 76.000, 232.940],
    ["M9", 76.000, 240.940],
    ["M9", 108.000, 232.940],
    ["M9", 108.000, 240.940],
    ["M9", 116.000, 232.940],
    ["M9", 116.000, 240.940],
    ["M9", 148.000, 232.940],
    ["M9", 148.000, 240.940],
    ["M9", 156.000, 232.940],
    ["M9", 156.000, 240.940],
    ["M9", 28.000, 262.940],
    ["M9", 28.000, 270.940],
    ["M9", 36.000, 262.940],
    ["M9", 36.000, 270.940],
    ["M9", 68.000, 262.940],
    ["M9", 68.000, 270.940],
    ["M9", 76.000, 262.940],
    ["M9", 76.000, 270.940],
    ["M9", 108.000, 262.940],
    ["M9", 108.000, 270.940],
    ["M9", 116.000, 262.940],
    ["M9", 116.000, 270.940],
    ["M9", 148.000, 262.940],
    ["M9", 148.000, 270.940],
    ["M9", 156.000, 262.940],
    ["M9", 156.000, 270.940],
    ["M9", 28.000, 292.940],
    ["M9", 28.000, 300.940],
    ["M9", 36.000, 292.940],
    ["M9", 36.000, 300.940],
    ["M9", 68.000, 292.940],
    ["M9", 68.000, 300.940],
    ["M9", 76.000, 292.940],
    ["M9", 76.000, 300.940],
    ["M9", 108.000, 292.940],
    ["M9", 108.000, 300.940],
    ["M9", 116.000, 292.940],
    ["M9", 116.000, 300.940],
    ["M9", 148.000, 292.940],
    ["M9", 148.000, 300.940],
    ["M9", 156.000, 292.940],
    ["M9", 156.000, 300.940],
    ["M9", 28.000, 322.940],
    ["M9", 28.000, 330.940],
    ["M9", 36.000, 322.940],
    ["M9", 36.000, 330.940],
    ["M9", 68.000, 322.940],
    ["M9", 68.000, 330.940],
    ["M9", 76.000, 322.940],
    ["M9", 76.000, 330.940],
    ["M9", 108.000, 322.940],
    ["M9", 108.000, 330.940],
    ["M9", 116.000, 322.940],
    ["M9", 116.000, 330.940],
    ["M9", 148.000, 322.940],
    ["M9", 148.000, 330.940],
    ["M9", 156.000, 322.940],
    ["M9", 156.000, 330.940],
    ["M9", 28.000, 352.940],
    ["M9", 28.000, 360.940],
    ["M9", 36.000, 352.940],
    ["M9", 36.000, 360.940],
    ["M9", 68.000, 352.940],
    ["M9", 68.000, 360.940],
    ["M9", 76.000, 352.940],
    ["M9", 76.000, 360.940],
    ["M9", 108.000, 352.940],
    ["M9", 108.000, 360.940],
    ["M9", 116.000, 352.940],
    ["M9", 116.000, 360.940],
    ["M9", 148.000, 352.940],
    ["M9", 148.000, 360.940],
    ["M9", 156.000, 352.940],
    ["M9", 156.000, 360.940],
    ["M9", 28.000, 382.940],
    ["M9", 28.000, 390.940],
    ["M9", 36.000, 382.940],
    ["M9", 36.000, 390.940],
    ["M9", 68.000, 382.940],
    ["M9", 68.000, 390.940],
    ["M9", 76.000, 382.940],
    ["M9", 76.000, 390.940],
    ["M9", 108.000, 382.940],
    ["M9", 108.000, 390.940],
    ["M9", 116.000, 382.940],
    ["M9", 116.000, 390.940],
    ["M9", 148.000, 382.940],
    ["M9", 148.000, 390.940],
    ["M9", 156.000, 382.940],
    ["M9", 156.000, 390.940],
    ["M9", 28.000, 412.940],
    ["M9", 28.000, 420.940],
    ["M9", 36.000, 412.940],
    ["M9", 36.000, 420.940],
    ["M9", 68.000, 412.940],
    ["M9", 68.000, 420.940],
    ["M9", 76.000, 412.940],
    ["M9", 76.000, 420.940],
    ["M9", 108.000, 412.940],
    ["M9", 108.000, 420.940],
    ["M9", 116.000, 412.940],
    ["M9", 116.000, 420.940],
    ["M9", 148.000, 412.940],
    ["M9", 148.000, 420.940],
    ["M9", 156.000, 412.940],
    ["M9", 156.000, 420.940],
]
