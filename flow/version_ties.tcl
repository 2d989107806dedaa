set block [ord::get_db_block]

# both ties of every version bit stay as synthesis left them, the open one included, because tie
# repair would otherwise put a new tie beside each reader and delete the row
set version_cells 0
foreach inst [$block getInsts] {
    if {![regexp $version_tie_pattern [$inst getName]]} {
        continue
    }
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            $net setDoNotTouch 1
        }
    }
    incr version_cells
}
if {$version_cells != 16} {
    error "version row: $version_cells tie cells in the netlist, not 16"
}
puts "version row: $version_cells tie cells marked don't-touch"
