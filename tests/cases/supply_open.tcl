# Power grid with the supply pin of one matcher SRAM left open

source [file join [file dirname $::env(DESIGN_CONFIG)] hooks pdn.tcl]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_matcher_pair\\?\[3\\?\]\..*u_macro$} [$inst getName]]} {
        [$inst findITerm VDD] disconnect
        puts "supply_open: disconnected [$inst getName]/VDD"
    }
}
