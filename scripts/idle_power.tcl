# Idle power ratio

proc fail {message} {
    puts "idle_power: FAIL $message"
    exit 1
}

foreach name {POWER_DEF POWER_SDC POWER_CORNER POWER_FULL_SAIF POWER_IDLE_SAIF POWER_SCOPE POWER_REPORTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {POWER_DEF POWER_SDC POWER_FULL_SAIF POWER_IDLE_SAIF} {
    if {![file exists $::env($name)]} {
        fail "no file $::env($name) for $name"
    }
}
set limit [expr {[info exists ::env(POWER_LIMIT)] ? $::env(POWER_LIMIT) : 0.15}]
set reports_dir $::env(POWER_REPORTS)
file mkdir $reports_dir

# Read the corner
# The SRAMs have a typical view only, and their power is taken off both windows' totals.
set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref
set cell_lib $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$::env(POWER_CORNER).lib
if {![file exists $cell_lib]} {
    fail "no Liberty $cell_lib for the corner $::env(POWER_CORNER)"
}
puts "idle_power: corner $::env(POWER_CORNER)"
read_lef $kit_dir/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit_dir/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit_dir/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $kit_dir/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_liberty $cell_lib
read_liberty $kit_dir/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $kit_dir/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# Read the layout and its parasitics
puts "idle_power: reading $::env(POWER_DEF)"
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    puts "idle_power: parasitics from $::env(POWER_SPEF)"
    read_spef $::env(POWER_SPEF)
} else {
    puts "idle_power: parasitics estimated from the placement"
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
}

# Apply one window's activity
# The simulator writes activity by net, so each net's toggle rate and duty are
# given to every pin on it.
proc read_window {path scope} {
    set wanted [concat (SAIFILE) [split $scope /] (NET)]
    set scale 1.0
    set duration 0
    set applied 0
    set missing 0
    set stack {}
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        set line [string trim $line]
        if {[regexp {^\(TIMESCALE\s+(\d+)\s*(\w+)\)} $line -> number unit]} {
            set scale [expr {$number * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
        } elseif {[regexp {^\(DURATION\s+(\d+)\)} $line -> duration]} {
            set duration [expr {$duration * $scale}]
        } elseif {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
            lappend stack $name
        } elseif {[regexp {^\((SAIFILE|NET|PORT)$} $line -> keyword]} {
            lappend stack ($keyword)
        } elseif {$line eq ")"} {
            set stack [lrange $stack 0 end-1]
        } elseif {$stack eq $wanted &&
                  [regexp {^\((\S+)\s+\(T0\s+(\d+)\)\s+\(T1\s+(\d+)\)\s+\(TX\s+(\d+)\)\s+\(TC\s+(\d+)\)} $line -> name low high unknown toggles]} {
            if {$duration <= 0} {
                error "$path has no duration ahead of its nets"
            }
            set pattern [string map {[ \\[ ] \\] * \\* ? \\?} [regsub -all {\\(.)} $name {\1}]]
            set net [get_nets -quiet $pattern]
            if {![llength $net]} {
                incr missing
                continue
            }
            set known [expr {$low + $high}]
            set duty [expr {$known > 0 ? double($high) / $known : 0.5}]
            set density [expr {$toggles / $duration}]
            set pins [get_pins -quiet -of_objects $net]
            if {[llength $pins]} {
                set_power_activity -pins $pins -density $density -duty $duty
            }
            set ports [get_ports -quiet $pattern]
            if {[llength $ports] && [get_property $ports direction] eq "input"} {
                set_power_activity -input_ports $ports -density $density -duty $duty
            }
            incr applied
        }
    }
    close $handle
    puts [format "idle_power: %s gives %d nets over %.1f us, %d names not in the layout" \
        [file tail $path] $applied [expr {$duration / 1000.0}] $missing]
    if {$applied == 0} {
        fail "no net of $path is in the layout (scope $scope)"
    }
}

# Report one window's standard-cell power
# The SRAMs are reported in their own group, which is taken off the total.
proc window_power {window} {
    global reports_dir
    report_power > $reports_dir/power_$window.rpt
    set handle [open $reports_dir/power_$window.rpt]
    set text [read $handle]
    close $handle
    if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total] ||
        ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> macro]} {
        fail "no power totals in $reports_dir/power_$window.rpt"
    }
    expr {$total - $macro}
}

read_window $::env(POWER_FULL_SAIF) $::env(POWER_SCOPE)
set full [window_power full]
read_window $::env(POWER_IDLE_SAIF) $::env(POWER_SCOPE)
set idle [window_power idle]

# Compare
puts [format "idle_power: %s full load %.3f mW" $::env(POWER_CORNER) [expr {$full * 1e3}]]
puts [format "idle_power: %s idle %.3f mW" $::env(POWER_CORNER) [expr {$idle * 1e3}]]
if {$full <= 0.0} {
    fail "no power in the full-load window"
}
set ratio [expr {$idle / $full}]
puts [format "idle_power: %s ratio %.1f%%, at most %.0f%% allowed" $::env(POWER_CORNER) [expr {$ratio * 100}] [expr {$limit * 100}]]
if {$ratio > $limit} {
    fail [format "idle power is %.1f%% of full load" [expr {$ratio * 100}]]
}
puts "idle_power: PASS"
