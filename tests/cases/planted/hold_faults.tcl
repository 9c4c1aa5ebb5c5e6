# =============================================================================
# hold_faults.tcl
# Planted faults for the hold buffer count
# =============================================================================

foreach name {PLANT_FAULT PLANT_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "plant: $name is not set"
    }
}
set fault  $::env(PLANT_FAULT)
set output $::env(PLANT_OUTPUT)

switch $fault {
    hold_unloaded {
        # The output pin of the first hold buffer leaves its net, as if an
        # edit had dropped the buffer's loads
        if {[file normalize $::env(PLANT_INPUT)] eq [file normalize $output]} {
            error "plant: the output would overwrite the input"
        }
        read_db $::env(PLANT_INPUT)
        set block [ord::get_db_block]
        set buffer ""
        foreach inst [$block getInsts] {
            if {[regexp {^hold[0-9]+$} [$inst getName]]} {
                set buffer $inst
                break
            }
        }
        if {$buffer eq ""} {
            error "plant: $::env(PLANT_INPUT) holds no hold buffer"
        }
        foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                puts "plant: [$buffer getName]/[[$iterm getMTerm] getName] taken off [[$iterm getNet] getName]"
                $iterm disconnect
            }
        }
        write_db $output
    }
    no_block {
        # A database with neither technology nor block
        set empty [odb::dbDatabase_create]
        odb::write_db $empty $output
        odb::dbDatabase_destroy $empty
    }
    default {
        error "plant: no fault $fault"
    }
}
puts "plant: $fault written to $output"
