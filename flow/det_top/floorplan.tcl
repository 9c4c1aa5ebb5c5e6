# =============================================================================
# floorplan.tcl
# Top-level die, keep-out, engine rows, banks and pins
# =============================================================================

source flow/det_top/setup.tcl
source flow/scan_replace.tcl

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
load_kit
read_lef $views/det_engine.lef
read_engine_views
read_verilog [flow_setting FLOW_NETLIST]
link_design [flow_setting FLOW_DESIGN]
source [flow_setting KIT_DIR]/setRC.tcl
read_constraints

scan_replace scan_en

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Sizes are kept in um on a 0.54 um grid, two placement rows and ten sites.
set grid 0.54
proc snap {value} {
    return [expr {round($value / $::grid) * $::grid}]
}
proc um {value} {
    return [expr {round($value * $::dbu)}]
}

# -----------------------------------------------------------------------------
# Engine outline
# -----------------------------------------------------------------------------
set engines {}
foreach k {0 1 2 3} {
    set inst [$block findInst u_engine$k]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "det_engine"} {
        error "floorplan: u_engine$k is not a det_engine instance"
    }
    lappend engines $inst
}
set engine_master [[lindex $engines 0] getMaster]
set engine_width  [expr {[$engine_master getWidth] / double($dbu)}]
set engine_height [expr {[$engine_master getHeight] / double($dbu)}]

# -----------------------------------------------------------------------------
# Die
# -----------------------------------------------------------------------------
# The engines sit as four rows between a west strip (input stage and level
# table) and an east column of one fifth of the width (reorder banks and
# output stage). The east channel beside the engines carries the results of
# the two upper engines south, past the keep-out.
set core_margin   1.08
set west_strip    15.12
set south_strip   15.12
set north_margin  4.86
set channel       10.26
set east_channel  10.26

# Width and height are rounded so that a fifth and a third land on the grid.
set width_needed  [expr {($west_strip + $engine_width + $east_channel) / 0.8}]
set height_needed [expr {$south_strip + 4 * $engine_height + 3 * $channel + $north_margin}]
set die_width     [expr {ceil($width_needed / (5 * $grid) - 1e-9) * 5 * $grid}]
set die_height    [expr {ceil($height_needed / (3 * $grid) - 1e-9) * 3 * $grid}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site      asap7sc7p5t
source [flow_setting KIT_DIR]/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Keep-out
# -----------------------------------------------------------------------------
# The read channel's monitor sits in the north-east corner. Nothing of the top
# is placed there or routed there on M1 to M7, and only the M8 and M9 power
# mesh crosses it.
set keepout_x [expr {$die_width * 4 / 5}]
set keepout_y [expr {$die_height * 2 / 3}]
set keepout   [list $keepout_x $keepout_y $die_width $die_height]

odb::dbBlockage_create $block [um $keepout_x] [um $keepout_y] [um $die_width] [um $die_height]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [um $keepout_x] [um $keepout_y] [um $die_width] [um $die_height]
}

# Rows that reach the keep-out end one halo short of it.
set row_halo 1.08
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [um [expr {$keepout_y - $row_halo}]]} {
        continue
    }
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set x      [$box xMin]
    set y      [$box yMin]
    set sites  [expr {([um [expr {$keepout_x - $row_halo}]] - $x) / [$site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
}

# -----------------------------------------------------------------------------
# Engines
# -----------------------------------------------------------------------------
# u_engine0 is the southern row. Lanes enter each engine on its west edge and
# results leave on its east edge, so every copy stays R0.
set engine_x [snap $west_strip]
set engine_y {}
foreach k {0 1 2 3} inst $engines {
    set y [snap [expr {$south_strip + $k * ($engine_height + $channel)}]]
    place_macro -macro_name [$inst getName] -location [list $engine_x $y] -orientation R0
    lappend engine_y $y
}

# -----------------------------------------------------------------------------
# Reorder banks
# -----------------------------------------------------------------------------
# Each engine has two banks in the east column with their pins facing west,
# towards the engine. The lower two engines keep theirs level with their own
# row. The upper two face the keep-out, so their banks stack at the top of the
# column, right under it, and their results come down the east channel.
set bank_pattern {u_reorder\.g_lane\[(\d)\]\.g_bank\[(\d)\]\.}
set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x21"} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp $bank_pattern $name -> lane bank]} {
        error "floorplan: reorder bank $name does not match $bank_pattern"
    }
    dict set banks $lane $bank $inst
}

set bank_master [[dict get $banks 0 0] getMaster]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set bank_gap    2.16
set bank_x      [snap [expr {$keepout_x + $bank_gap}]]

foreach lane {0 1} {
    set middle [expr {[lindex $engine_y $lane] + $engine_height / 2}]
    set y0     [snap [expr {$middle - $bank_gap / 2 - $bank_height}]]
    set y1     [snap [expr {$middle + $bank_gap / 2}]]
    place_macro -macro_name [[dict get $banks $lane 0] getName] -location [list $bank_x $y0] -orientation R0
    place_macro -macro_name [[dict get $banks $lane 1] getName] -location [list $bank_x $y1] -orientation R0
}

set y [expr {$keepout_y - $bank_gap}]
foreach {lane bank} {3 1 3 0 2 1 2 0} {
    set y [snap [expr {$y - $bank_height}]]
    place_macro -macro_name [[dict get $banks $lane $bank] getName] -location [list $bank_x $y] -orientation R0
    set y [expr {$y - $bank_gap}]
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Lane k of the sample port enters level with engine k, and the LLR port
# leaves on the east edge below the keep-out. The AHB slave and hclk are on
# the south edge under the register block. Engine chains enter beside their
# engine, the top's own clk chain at the bottom of the west edge and the hclk
# chain on the south edge.
proc bits {name from to} {
    set names {}
    for {set i $from} {$i <= $to} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}
proc span {from to} {
    return [format "%.3f-%.3f" $from $to]
}

foreach k {0 1 2 3} y $engine_y {
    set lane [bits smp_data [expr {27 * $k}] [expr {27 * $k + 26}]]
    set scan [concat [bits scan_in [expr {4 * $k}] [expr {4 * $k + 3}]] \
                     [bits scan_out [expr {4 * $k}] [expr {4 * $k + 3}]]]
    set_io_pin_constraint -pin_names $lane -region left:[span [expr {$y + 8}] [expr {$y + $engine_height}]]
    set_io_pin_constraint -pin_names $scan -region left:[span $y [expr {$y + 6}]]
}

set middle [expr {[lindex $engine_y 2] - $channel / 2}]
set_io_pin_constraint -pin_names {clk rst_n test_mode scan_en smp_valid smp_ready} \
    -region left:[span [expr {$middle - 4}] [expr {$middle + 4}]]
set_io_pin_constraint -pin_names {scan_in[16] scan_out[16] scan_in[17] scan_out[17] scan_in[18] scan_out[18]} \
    -region left:[span $core_margin [expr {$south_strip - 2}]]

set ahb {hclk hresetn hsel hwrite hready hreadyout hresp scan_in[19] scan_out[19]}
foreach {name width} {haddr 12 htrans 2 hsize 3 hburst 3 hprot 4 hwdata 32 hrdata 32} {
    set ahb [concat $ahb [bits $name 0 [expr {$width - 1}]]]
}
set_io_pin_constraint -pin_names $ahb -region bottom:[span $engine_x [expr {$keepout_x - $east_channel}]]

set llr     [concat llr_valid llr_ready [bits llr_data 0 79]]
set llr_top [expr {$keepout_y - 4 * ($bank_height + $bank_gap)}]
set_io_pin_constraint -pin_names $llr -region right:[span $south_strip $llr_top]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
# The halo cuts rows beside the engines and banks, so the channels keep
# 8 um of rows for repeaters.
tapcell \
    -distance       25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -halo_width_x   1.08 \
    -halo_width_y   1.08

# -----------------------------------------------------------------------------
# Bumps
# -----------------------------------------------------------------------------
# Bump sites lie on a 20 by 15 um lattice centred on the die and carry VDD
# and VSS in a checkerboard, so the bumps of one rail are 40 um apart in x
# and 30 um in y. Scaled from the sign-off tool's ASAP7 case (1.3% at
# 1.6 W/mm2 with bumps 50 um apart), the engine rows at an assumed 4.4 W/mm2
# drop about 1.7%, inside the top level's share of 2.5%. The M9 straps of each net are 8 um
# apart and VDD columns sit 4 um off a VDD strap, so every 16 um pad covers
# two straps of its own net, and its feed points lie on them.
set bump_pad    16.0
set site_x      20.0
set site_y      15.0
set rows        [expr {int(($die_height - $bump_pad) / $site_y) + 1}]
set first_y     [expr {($die_height - ($rows - 1) * $site_y) / 2}]

# Columns are centred and then moved onto the 4 um strap pattern, which may
# push the outer pads off the die. A column is dropped until they fit.
set columns [expr {int(($die_width - $bump_pad) / $site_x) + 1}]
while 1 {
    set first_x [expr {round(($die_width - ($columns - 1) * $site_x) / 8) * 4.0}]
    set last_x  [expr {$first_x + ($columns - 1) * $site_x}]
    if {$first_x >= $bump_pad / 2 && $last_x <= $die_width - $bump_pad / 2} {
        break
    }
    incr columns -1
}

set bump_file [open [flow_setting TOP_BUMPS] w]
set sources [dict create VDD {} VSS {}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column [expr {$row % 2}]} {$column < $columns} {incr column 2} {
        set x   [expr {$first_x + $column * $site_x}]
        set y   [expr {$first_y + $row * $site_y}]
        set net [expr {fmod($x, 8.0) == 4.0 ? "VDD" : "VSS"}]
        foreach dx {-4.0 4.0} {
            foreach dy {-4.0 4.0} {
                set point [list [expr {$x + $dx}] [expr {$y + $dy}]]
                puts $bump_file [format "%s %.3f %.3f %.3f %.3f" $net $x $y {*}$point]
                dict lappend sources $net [format {["M9", %.3f, %.3f]} {*}$point]
            }
        }
    }
}
close $bump_file

# The same feed points for the sign-off configuration's power sources
set toml [open [flow_setting FLOW_REPORTS]/power_sources.toml w]
puts $toml "# Generated by flow/det_top/floorplan.tcl"
foreach net {VDD VSS} {
    puts $toml "sources.$net = \[\n    [join [dict get $sources $net] ",\n    "],\n\]"
}
close $toml

# -----------------------------------------------------------------------------
# Checks, checkpoint and report
# -----------------------------------------------------------------------------
supply_connections
check_supplies
check_macros
report_stage 2_floorplan
write_checkpoint [flow_setting FLOW_OUTPUT]

set report [open [flow_setting FLOW_REPORTS]/floorplan_outline.rpt w]
puts $report "# Generated by flow/det_top/floorplan.tcl"
puts $report [format "%-26s %8.3f x %.3f um" "die" $die_width $die_height]
puts $report [format "%-26s %8.3f x %.3f um" "engine" $engine_width $engine_height]
puts $report [format "%-26s %8.3f %.3f %.3f %.3f um" "keep-out" {*}$keepout]
set boxes {}
foreach inst [block_insts] {
    set box [$inst getBBox]
    set edges [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$edge / double($dbu)}}]
    dict set boxes [$inst getName] $edges
    puts $report [format "%-26s %8.3f %.3f %.3f %.3f um" [$inst getName] {*}$edges]
}
foreach k {1 2 3} {
    set below [dict get $boxes u_engine[expr {$k - 1}]]
    set above [dict get $boxes u_engine$k]
    puts $report [format "%-26s %8.3f um" "channel below u_engine$k" [expr {[lindex $above 1] - [lindex $below 3]}]]
}
puts $report [format "%-26s %8.3f um" "east channel" [expr {$keepout_x - [lindex [dict get $boxes u_engine3] 2]}]]
set engine2 [dict get $boxes u_engine2]
puts $report [format "%-26s %8.3f um (u_engine2 from %.3f to %.3f)" "keep-out bottom" $keepout_y \
    [lindex $engine2 1] [lindex $engine2 3]]
close $report
