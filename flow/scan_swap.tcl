set block [ord::get_db_block]
set db [ord::get_db]

set scan_net [[$block findBTerm $scan_enable_port] getNet]
if {$scan_net eq "NULL"} {
    error "port $scan_enable_port has no net"
}

# flops to their scan twins
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_map $master_name]} {
        continue
    }
    set scan_master [$db findMaster [dict get $scan_map $master_name]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_net
    incr swapped
}
puts "scan: $swapped flops swapped"

# clock gates other than the sram wrappers' take scan_en as test enable
set opened 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    if {[regexp {^(?:u_frx[./])?u_(bank|bchbuf)_[0-9]+[./]u_gate[./]} [$inst getName]]} {
        continue
    }
    set test_pin [$inst findITerm SCE]
    if {[$test_pin getNet] ne $scan_net} {
        $test_pin disconnect
        $test_pin connect $scan_net
        incr opened
    }
}
puts "scan: $opened clock gates take $scan_enable_port"
