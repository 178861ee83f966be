set corner $::env(MEMORY_CORNER)
set mode $::env(SIGNOFF_MODE)
set stage $::env(FINAL_STAGE)
set stage_corners [list $corner]
source flow/scripts/open.tcl

foreach file [list $build/$stage.odb $build/final.spef] {
    if {![file exists $file]} {
        error "memory paths: $file is missing"
    }
}

# The final stage may come after the tree under any name, so the constraints are read
# here with the tree's port budgets rather than through open_stage.
read_db $build/$stage.odb
set ::clock_tree_built 1
read_constraints
read_spef $build/final.spef

# Extra setup uncertainty shortens the period for every setup check. It is zero except
# when the check is shown to fail on a tightened period.
set tighten 0.0
if {[info exists ::env(MEMORY_TIGHTEN)]} {
    set tighten $::env(MEMORY_TIGHTEN)
}
if {$tighten != 0} {
    set_clock_uncertainty -setup [expr {21.0 + $tighten}] [get_clocks clk]
}

# macro pins by class
set pin_classes {
    address {*addr_in*}
    data {wd_in* wdata_in*}
    enable {ce_in we_in wen_in ren_in}
    mask {wmask_in*}
    read {rd_out* rdata_out*}
}
set clock_pins {clk rclk wclk}

# memories: every block master that is not a hardened partition
if {![info exists slice_master]} {
    set slice_master ""
}
set db_block [ord::get_db_block]
set memories {}
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne $slice_master} {
        lappend memories [$inst getName]
    }
}
set memories [lsort -dictionary $memories]
if {[llength $memories] == 0} {
    error "memory paths: no memory macro in $level"
}

proc macro_pins {memory patterns} {
    set found {}
    foreach pattern $patterns {
        lappend found {*}[get_pins -quiet $memory/$pattern]
    }
    return $found
}

# Pins that no register or port reaches through an enabled arc are held constant in this
# mode, by a tie cell or by case analysis, and carry no path.
proc held {pins} {
    set found {}
    foreach pin $pins {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq {} || [llength [get_pins -quiet -of_objects $net -filter "direction == output"]] == 0} {
            continue
        }
        set sources 0
        foreach start [get_fanin -to $pin -startpoints_only -trace_arcs enabled] {
            if {[get_property $start is_register_clock] || [get_property $start is_port]} {
                incr sources
            }
        }
        if {$sources == 0} {
            lappend found $pin
        }
    }
    return $found
}

# worst path of one check, as {slack start end}, or empty when no path is found
proc worst {check args} {
    set paths [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        return {}
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

set reports $build/reports/memory_paths
file mkdir $reports
set detail [open $reports/${mode}_$corner.rpt w]
puts $detail [format "%-8s %-40s %-5s %9s  %s" class macro check slack "start -> end"]
set failures {}

proc record {class macro check result} {
    global detail failures summary
    if {$result eq {}} {
        lappend failures "$class $check at $macro: no path"
        puts $detail [format "%-8s %-40s %-5s %9s" $class $macro $check "no path"]
        return
    }
    lassign $result slack start end
    puts $detail [format "%-8s %-40s %-5s %9.1f  %s -> %s" $class $macro $check $slack $start $end]
    if {$slack < 0} {
        lappend failures [format "%s %s at %s: %.1f ps" $class $check $macro $slack]
    }
    set key $class,$check
    if {![info exists summary($key)] || $slack < [lindex $summary($key) 0]} {
        set summary($key) [list $slack $macro $start $end]
    }
}

# every signal pin of a macro must fall in a class, so that no pin goes unreported
foreach memory $memories {
    set classified {}
    dict for {class patterns} $pin_classes {
        foreach pin [macro_pins $memory $patterns] {
            lappend classified [get_full_name $pin]
        }
    }
    foreach pin [get_pins $memory/*] {
        set name [get_full_name $pin]
        if {[get_property $pin lib_pin_name] in $clock_pins} {
            continue
        }
        if {$name ni $classified} {
            lappend failures "pin $name falls in no class"
        }
    }
}

# inputs from registers and collar muxes, and read data to the first register
foreach memory $memories {
    dict for {class patterns} $pin_classes {
        set pins [macro_pins $memory $patterns]
        if {[llength $pins] == 0} {
            continue
        }
        set constant [held $pins]
        if {[llength $constant] == [llength $pins]} {
            puts $detail [format "%-8s %-40s %-5s %9s" $class $memory both "constant"]
            incr constants($class)
            continue
        }
        set pins [lmap pin $pins {expr {$pin in $constant ? [continue] : $pin}}]
        if {$class eq "read"} {
            set through [list -through $pins]
        } else {
            set through [list -to $pins]
        }
        record $class $memory setup [worst max {*}$through]
        record $class $memory hold [worst min {*}$through]
    }
}

# The return buffer's read data registers feed the tag check, the packer and through them the
# decompressor, 576 bits wide. Their paths into the collar's own compare are left out.
set buffer_memories [lsearch -all -inline $memories u_rbuf.*]
if {$level eq "msc_slice" && [llength $buffer_memories] == 0} {
    lappend failures "return: no return buffer macro"
}
if {[llength $buffer_memories] > 0} {
    set buffer_registers {}
    foreach memory $buffer_memories {
        foreach pin [get_fanout -from [macro_pins $memory {rdata_out*}] -endpoints_only -flat] {
            lappend buffer_registers [get_cells -of_objects $pin]
        }
    }
    set endpoints {}
    foreach pin [get_fanout -from [get_pins -of_objects $buffer_registers -filter "direction == output"] -endpoints_only -flat] {
        if {![string match u_rbuf.* [get_full_name $pin]]} {
            lappend endpoints $pin
        }
    }
    set register_count [llength [lsort -unique [lmap cell $buffer_registers {get_full_name $cell}]]]
    puts "return buffer: $register_count read data registers, [llength $endpoints] endpoints outside the buffer"
    if {[llength $endpoints] == 0} {
        record return u_rbuf setup {}
        record return u_rbuf hold {}
    } else {
        record return u_rbuf setup [worst max -from $buffer_registers -to $endpoints]
        record return u_rbuf hold [worst min -from $buffer_registers -to $endpoints]
    }
}
close $detail

set summary_file [open $reports/${mode}_${corner}_summary.rpt w]
foreach key [lsort [array names summary]] {
    lassign [split $key ,] class check
    lassign $summary($key) slack macro start end
    puts $summary_file [format "%-5s %-6s %-8s %-5s %8.1f  %s -> %s" $mode $corner $class $check $slack $start $end]
}
foreach class [lsort [array names constants]] {
    puts $summary_file [format "%-5s %-6s %-8s held constant at %d macros" $mode $corner $class $constants($class)]
}
puts $summary_file "$mode $corner: [llength $memories] macros, tightened by $tighten ps"
close $summary_file

if {[llength $failures] > 0} {
    error "memory paths in $mode at $corner:\n[join $failures \n]"
}
