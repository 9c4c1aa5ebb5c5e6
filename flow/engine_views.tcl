# =============================================================================
# engine_views.tcl
# Engine abstract and timing views for the top
# =============================================================================

# One session writes one view: VIEW is lef, slow, typical or fast. With
# several corners loaded in one session, every timing view would get the slow
# clock-to-output, which hides hold at the top.
set kit      $::env(KIT_DIR)
set view     $::env(VIEW)
set database $::env(ENGINE_DB)
set sdc      $::env(ENGINE_SDC)
set out      $::env(ENGINE_VIEWS)

file mkdir $out
set_thread_count $::env(FLOW_THREADS)

read_db $database

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $out/det_engine.lef.partial
    file rename -force $out/det_engine.lef.partial $out/det_engine.lef
    exit
}

# -----------------------------------------------------------------------------
# Corner
# -----------------------------------------------------------------------------
set code [dict get {slow SS typical TT fast FF} $view]
foreach vt {LVT RVT SLVT} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
    read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
    read_liberty $kit/lib/NLDM/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
    read_liberty $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
    read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
}
read_liberty $kit/lib/NLDM/fakeram7_64x28.lib
read_liberty $kit/lib/NLDM/fakeregfile_64x64.lib
source $kit/liberty_suppressions.tcl

# A routed engine brings the parasitics of its finish stage. A placed one
# has only the placer's estimates.
if {$::env(ENGINE_CLOCK_TREE)} {
    read_spef [file rootname $database].spef
} else {
    source $kit/setRC.tcl
    estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# write_timing_model counts a port's driving cell into every arc (about 25 ps
# on the clock port). The engine's SDC leaves its drivers out when
# timing_view is set.
set ::timing_view      1
set ::clock_tree_built $::env(ENGINE_CLOCK_TREE)
read_sdc $sdc

# The model carries nominal delays, because the top derates the engine's arcs
# like those of any other cell. It must not carry a source latency either.
unset_timing_derate
set_clock_latency -source 0 [all_clocks]

# -----------------------------------------------------------------------------
# Timing view
# -----------------------------------------------------------------------------
write_timing_model -library_name det_engine_$view -cell_name det_engine $out/det_engine_$view.lib.partial
file rename -force $out/det_engine_$view.lib.partial $out/det_engine_$view.lib
