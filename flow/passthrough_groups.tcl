# DMA pass-through groups, found from the port list

# The west group holds data stage one (every register that a dma_in_ port reaches)
# and credit stage two (every register that reaches a dma_credit_out port). The east
# group holds data stage two (every register that reaches a dma_out_ port) and credit
# stage one (every register that a dma_credit_in port reaches). dma_rst_n reaches
# both groups and names neither. A clock gate joins the group whose registers it
# alone clocks. Each member is returned with the ports that tie it to its edge.
proc passthrough_groups {} {
    set groups [dict create west {} east {}]
    set ports [dict create]
    foreach {side direction pattern} {
        west from dma_in_* west to dma_credit_out* east to dma_out_* east from dma_credit_in*
    } {
        foreach port [get_ports $pattern] {
            set port_name [get_full_name $port]
            if {$direction eq "from"} {
                set pins [get_fanout -from $port -endpoints_only -flat]
            } else {
                set pins [get_fanin -to $port -startpoints_only -flat]
            }
            foreach pin $pins {
                if {[catch {get_cells -of_objects $pin} cells] || ![llength $cells]} continue
                set cell [get_full_name $cells]
                set master [get_property [get_cells $cell] ref_name]
                if {![string match *__s*df* $master] && ![string match *__df* $master] && ![string match *dlclkp* $master]} {
                    continue
                }
                if {![dict exists $ports $cell]} {
                    dict set ports $cell [list $side]
                }
                dict lappend ports $cell $port_name
            }
        }
    }

    # A member reached from both sides would stand in two places
    dict for {cell entry} $ports {
        set side [lindex $entry 0]
        if {[dict exists $groups $side] && $cell ni [dict get $groups $side]} {
            dict lappend groups $side $cell
        }
    }
    set west [dict get $groups west]
    set east [dict get $groups east]
    foreach cell $west {
        if {$cell in $east} {
            error "passthrough: $cell belongs to both groups"
        }
    }

    # Clock gates that clock one group alone
    foreach gate [get_cells -hierarchical -filter "ref_name =~ *dlclkp*"] {
        set name [get_full_name $gate]
        if {[dict exists $ports $name]} continue
        set loads [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $name/GCLK]] -filter "direction == input"]]
        set sides {}
        foreach load $loads {
            set load_name [get_full_name $load]
            if {$load_name in $west} {
                lappend sides west
            } elseif {$load_name in $east} {
                lappend sides east
            } else {
                lappend sides none
            }
        }
        set sides [lsort -unique $sides]
        if {[llength $sides] == 1 && $sides ne "none"} {
            dict lappend groups $sides $name
            dict set ports $name [list $sides]
        }
    }
    return [list $groups $ports]
}
