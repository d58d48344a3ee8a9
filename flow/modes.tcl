# Timing modes side by side, each at both corners. The first mode takes the scenes slow and fast of
# define_corners, later ones scenes of their own (shift_slow, shift_fast). Behind a built tree the
# SDC takes its port budgets from the tree, so parasitics come first.

proc use_mode {mode} {
    global timing_modes
    if {![info exists timing_modes]} { set timing_modes {} }
    set_mode $mode
    if {[llength $timing_modes] && $mode ni $timing_modes} {
        define_scene ${mode}_slow -mode $mode -liberty [concat $::env(LIB_SLOW) $::env(MACRO_LIB)]
        define_scene ${mode}_fast -mode $mode -liberty [concat $::env(LIB_FAST) $::env(MACRO_LIB)]
    }
    if {$mode ni $timing_modes} { lappend timing_modes $mode }
    read_sdc -mode $mode constraints/$mode.sdc
    set_propagated_clock [all_clocks]
}

proc mode_scenes {mode} {
    global timing_modes
    if {$mode eq [lindex $timing_modes 0]} { return {slow fast} }
    return [list ${mode}_slow ${mode}_fast]
}

# worst and total slack of each scene, setup and hold
proc report_scenes {title} {
    global timing_modes
    foreach mode $timing_modes {
        foreach scene [mode_scenes $mode] {
            set corner [expr {[string match *slow $scene] ? "SS" : "FF"}]
            puts [format "%s %-5s %s  setup WNS %8.2f TNS %10.2f  hold WNS %8.2f TNS %10.2f" $title $mode $corner \
                [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
                [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
        }
    }
}
