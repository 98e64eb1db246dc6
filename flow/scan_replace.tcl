# Scan flop replacement

set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_en has no net"
}

# Swap every flop for its scan twin
# The twins have two pins more, which swapMaster refuses, so each flop is rebuilt
# under its own name with its connections.
set swapped [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?)(df[a-z]+)_(\d+)$} $master_name -> enable kind drive]} continue
    set twin_name [expr {$enable eq "e" ? "sky130_fd_sc_hd__se$kind" : "sky130_fd_sc_hd__s$kind"}]_$drive
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "scan: $master_name of [$inst getName] has no scan twin $twin_name"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    dict incr swapped "$master_name -> $twin_name"
}
dict for {pair count} $swapped {
    puts [format "scan swap %-60s %6d" $pair $count]
}

# Check that no plain flop is left
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__e?df} $master_name]} {
        error "scan: [$inst getName] is still a $master_name"
    }
}
