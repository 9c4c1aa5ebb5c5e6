# =============================================================================
# setup.tcl
# Engine views and cell rules for top stages
# =============================================================================

source flow/common.tcl

set views [flow_setting ENGINE_VIEWS]

# The engine's timing view of each corner in the session
proc read_engine_views {} {
    foreach corner [flow_setting FLOW_CORNERS] {
        read_liberty -corner $corner $::views/det_engine_$corner.lib
    }
}

# SLVT stays out of the top to leave the specification's share to the
# engines. DFFHQx4 has no scan twin, and scan flops and clock gates are only
# placed by synthesis and scan replacement.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4* DHL* DLL*}
