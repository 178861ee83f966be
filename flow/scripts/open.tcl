set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)

# setup slack that repairs keep in hand for the later stages; a level's settings may raise it
set setup_margin 0
source flow/settings/$level.tcl
if {[info exists stage_corners]} {
    set corners $stage_corners
}
if {[info exists ::env(VIEW_CORNER)]} {
    set corners [list $::env(VIEW_CORNER)]
}

# technology, cells, macros and hardened blocks
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}

# timing libraries, one set a corner; the macros have a typical view only
define_corners {*}$corners
foreach corner $corners {
    set libraries [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)]
    if {[info exists ::env([string toupper $corner]_BLOCK_LIBS)]} {
        lappend libraries {*}$::env([string toupper $corner]_BLOCK_LIBS)
    }
    foreach lib $libraries {
        read_liberty -corner $corner $lib
    }
}

proc read_constraints {} {
    read_sdc flow/sdc/$::level.sdc
    source $::platform/setRC.tcl
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG* DHL* DLL* *_ASAP7_75t_R}
}

# After the clock tree, port budgets count from the tree's mean arrival.
proc open_stage {name} {
    read_db $::build/$name.odb
    if {$name in {clock_tree route eco}} {
        set ::clock_tree_built 1
    }
    read_constraints
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

# Routed stages are timed on their extracted parasitics, read for each corner, the others on
# wires estimated from the placement. The last stage writes final.spef for the later steps.
proc read_stage_parasitics {name} {
    set files {route route.spef eco final.spef}
    if {![dict exists $files $name]} {
        estimate_parasitics -placement
        return
    }
    set spef $::build/[dict get $files $name]
    if {![file exists $spef]} {
        error "$spef is missing"
    }
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
}

# Every input that switches must reach its logic through a buffer, and setup repair takes out the
# buffer of an input that meets a single gate. This puts one back on each input whose net meets
# a gate.
proc restore_port_buffers {label} {
    foreach port [get_ports -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $port]
        if {$net eq "" || [get_full_name $port] eq "clk"} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set master [get_property [get_cells -of_objects $load] ref_name]
            if {![string match BUF* $master] && ![string match HB* $master]} {
                puts "$label: buffer for [get_full_name $port]"
                insert_buffer -net $net -buffer_cell BUFx2_ASAP7_75t_L -buffer_name port_buffer
                break
            }
        }
    }
}

# The kit's SRAM macros have 96 nm supply bars on M4, and pdngen fills a bar's height with the M4
# landing of each via that meets it. M4 may not be drawn at an even multiple of its 24 nm width,
# so each such via is redrawn with one M4 landing per cut row, each as high as the cut, as the
# core grid's own M4 to M5 vias are. The bar itself joins them, and a taller landing would short
# to the macro's obstruction.
proc narrow_macro_vias {} {
    set block [ord::get_db_block]
    set m4 [[ord::get_db_tech] findLayer M4]
    set min_width [$m4 getWidth]
    set replacement [dict create]
    foreach via [$block getVias] {
        foreach box [$via getBoxes] {
            if {[$box getTechLayer] ne $m4} {
                continue
            }
            set height [expr {[$box yMax] - [$box yMin]}]
            if {$height % $min_width == 0 && ($height / $min_width) % 2 == 0} {
                set narrow [odb::dbVia_create $block "[$via getName]_m4"]
                foreach shape [$via getBoxes] {
                    set layer [$shape getTechLayer]
                    if {$shape eq $box} {
                        continue
                    }
                    odb::dbBox_create $narrow $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                    if {[$layer getType] eq "CUT"} {
                        odb::dbBox_create $narrow $m4 [$box xMin] [$shape yMin] [$box xMax] [$shape yMax]
                    }
                }
                dict set replacement [$via getName] $narrow
            }
        }
    }
    set count 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
                    continue
                }
                set name [[$box getBlockVia] getName]
                if {![dict exists $replacement $name]} {
                    continue
                }
                set origin [$box getViaXY]
                odb::dbSBox_create $swire [dict get $replacement $name] [lindex $origin 0] [lindex $origin 1] [$box getWireShapeType]
                odb::dbSBox_destroy $box
                incr count
            }
        }
    }
    puts "macro supply vias redrawn: $count of [dict size $replacement] kinds"
}
