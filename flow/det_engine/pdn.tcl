# =============================================================================
# pdn.tcl
# Engine power grid from M1 to M6
# =============================================================================

source flow/common.tcl

load_checkpoint [flow_setting FLOW_INPUT]
read_constraints

supply_connections
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Standard-cell grid
# -----------------------------------------------------------------------------
# Rails on M1 and M2 under every row, M5 straps every 2.16 um and M6 straps
# every 2.16 um. The M6 straps are the engine's supply pins, and the top
# joins them from above. M6 carries almost no signal wire, and straps every
# 4.32 um left 1.15% of static drop at the sample banks (run E5).
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 0.30
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# -----------------------------------------------------------------------------
# Macro grid
# -----------------------------------------------------------------------------
# The SRAMs have their supply rails on M4, under the M5 straps that cross
# them. Over the macros no cell needs M5, so its straps are wider and three
# times as dense as over the cells.
set macro_masters {}
foreach inst [block_insts] {
    set name [[$inst getMaster] getName]
    if {$name ni $macro_masters} {
        lappend macro_masters $name
    }
}
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.072 -pitch 0.72 -offset 0.30
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# -----------------------------------------------------------------------------
# Macro via landings
# -----------------------------------------------------------------------------
fit_via_landings M4 V4 M5


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
check_macros
check_supplies
check_grid
check_constraints
report_stage 3_pdn
write_checkpoint [flow_setting FLOW_OUTPUT]
