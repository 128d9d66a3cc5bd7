# Memory test ECO procedures

# Hold margin of the ECO's repairs
# It lies below the 1.0 layout's smallest hold slack at global route
# (0.078 ns), so that hold repair pads the new paths and leaves the 1.0 paths
# alone.
set eco_hold_margin 0.05

# Setup margin of the ECO's repairs
# The final extraction scales the slow corner's capacitance by 1.12, which
# the repairs' own estimates leave out. On the memory test's long command
# and compare nets that costs up to 0.5 ns, so the repairs keep that much in
# hand on the new paths.
set eco_setup_margin 0.5

# Slew and capacitance margin of the ECO's repairs, in percent
# The same scaling of the slow corner's capacitance would put a net that the
# repairs leave just under its limit over it at sign-off.
set eco_limit_margin 15

# Escape brackets as the database keeps them in names that are not bus bits
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc plain_name {name} {
    string map {\\ {}} $name
}

proc register_base {name} {
    regsub {\$_[A-Z0-9_]+$} [plain_name $name] {} base
    return $base
}

# Index instances by plain name and registers by base name
proc index_design {} {
    set ::instances {}
    set ::registers {}
    foreach inst [$::block getInsts] {
        set plain [plain_name [$inst getName]]
        dict set ::instances $plain $inst
        if {[$inst findITerm CLK] ne "NULL" && ([$inst findITerm Q] ne "NULL" || [$inst findITerm Q_N] ne "NULL")} {
            dict set ::registers [register_base $plain] $inst
        }
    }
}

proc find_instance {name} {
    if {![dict exists $::instances $name]} {
        error "no instance $name in the database"
    }
    dict get $::instances $name
}

proc find_register_or_instance {name} {
    if {[dict exists $::registers $name]} {
        return [dict get $::registers $name]
    }
    find_instance $name
}

proc new_instance {name master} {
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} {
        error "no master $master"
    }
    set inst [odb::dbInst_create $::block $lib_master [db_name $name]]
    if {$inst eq "NULL"} {
        error "can't make instance $name"
    }
    dict set ::instances $name $inst
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
        dict set ::registers [register_base $name] $inst
    }
    return $inst
}

proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create $::block [db_name "eco.[plain_name [$inst getName]].[[$iterm getMTerm] getName]"]]
        $iterm connect $net
    }
    return $net
}

# Find the net of a reference that the cone listing gives
set const_count 0
proc resolve {ref} {
    lassign $ref kind name pin
    switch $kind {
        new {
            set net [$::block findNet [db_name $name]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block [db_name $name]]
                incr ::created_nets
            }
            return $net
        }
        register {
            if {![dict exists $::registers $name]} {
                error "1.0 register $name is not in the database"
            }
            return [net_of [[dict get $::registers $name] findITerm $pin]]
        }
        port {
            set bterm [$::block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "no port $name"
            }
            return [port_load_net [$bterm getNet]]
        }
        macro {
            return [net_of [[find_instance $name] findITerm $pin]]
        }
        const {
            set index [incr ::const_count]
            set master [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set tie [new_instance eco.tie_$index $master]
            set net [odb::dbNet_create $::block eco.tie_net_$index]
            [$tie findITerm [expr {$name ? "L_HI" : "L_LO"}]] connect $net
            return $net
        }
    }
    error "unknown reference $ref"
}

# The net that a port's loads read: behind its port buffer, if it has one
proc port_load_net {net} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [[$inst findITerm X] getNet]
        }
    }
    return $net
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    $iterm connect $net
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc tie_driver {net} {
    if {$net eq "NULL"} {
        return ""
    }
    set driver [driver_of $net]
    if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        return [$driver getInst]
    }
    return ""
}

# Swap a tie cell for the other constant, keeping its name, place and net
# The two tie cells have different pin names, so the instance is made anew.
proc swap_tie {tie master} {
    set net [[lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    set name [$tie getName]
    set location [$tie getLocation]
    set orient [$tie getOrient]
    set status [$tie getPlacementStatus]
    odb::dbInst_destroy $tie
    set new [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $new setOrient $orient
    $new setLocation {*}$location
    $new setPlacementStatus $status
    [$new findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] connect $net
    dict set ::instances [plain_name $name] $new
}

# Stop on an input that nothing drives
proc check_unconnected_inputs {} {
    set open 0
    foreach inst [$::block getInsts] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [driver_of $net] eq "" && [llength [$net getBTerms]] == 0} {
                if {[info exists ::awaiting_hookup] && [[$iterm getMTerm] getName] in {CLK RESET_B}
                    && [dict exists $::clock_branches [plain_name [$inst getName]]]} continue
                puts "unconnected input [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    puts "unconnected inputs: $open"
    return $open
}

# Lock every 1.0 cell, so that only new cells move
proc lock_start_cells {} {
    set file [open $::flow_dir/start_cells.txt]
    set ::start_cells {}
    foreach name [split [string trim [read $file]] \n] {
        dict set ::start_cells $name 1
    }
    close $file
    set ::start_places {}
    set locked 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_cells $name]} continue
        dict set ::start_places $name [$inst getLocation]
        if {[[$inst getMaster] getName] in $::fill_cells} continue
        if {![$inst isFixed]} {
            $inst setPlacementStatus LOCKED
            incr locked
        }
    }
    puts "locked $locked 1.0 cells"
}

# Stop if a 1.0 cell moved, and give the others back their status
proc check_start_cells {} {
    set moved 0
    set missing 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_places $name]} continue
        if {[[$inst getMaster] getName] in $::fill_cells} continue
        if {[$inst getLocation] ne [dict get $::start_places $name]} {
            puts "moved: $name"
            incr moved
        }
    }
    set fillers 0
    foreach name [dict keys $::start_places] {
        if {[$::block findInst $name] eq "NULL"} {
            incr missing
        }
    }
    puts "1.0 cells moved: $moved, removed since import: $missing (filler cells among them)"
    if {$moved} {
        error "$moved 1.0 cells moved"
    }
    return $missing
}

# Seed unplaced cells at the mean of their placed neighbours' pins
# An SRAM pin weighs as much as many cells, so that a test pin's register
# starts at its pin, on the pin edge's side of the macro, and the legalizer
# does not put it behind the macro.
set macro_pin_weight 20
proc seed_new_cells {} {
    set unplaced [lmap inst [$::block getInsts] {expr {[$inst isPlaced] ? [continue] : $inst}}]
    puts "new cells to place: [llength $unplaced]"
    for {set round 0} {$round < 20 && [llength $unplaced]} {incr round} {
        set left {}
        set seeded {}
        foreach inst $unplaced {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
                if {[load_count $net] > 50} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
                    lassign [$other getAvgXY] ok x y
                    if {!$ok} {
                        set box [$neighbour getBBox]
                        set x [expr {([$box xMin] + [$box xMax]) / 2}]
                        set y [expr {([$box yMin] + [$box yMax]) / 2}]
                    }
                    set weight [expr {[[$neighbour getMaster] isBlock] ? $::macro_pin_weight : 1}]
                    for {set copy 0} {$copy < $weight} {incr copy} {
                        lappend xs $x
                        lappend ys $y
                    }
                }
            }
            if {[llength $xs]} {
                set x [expr {int([tcl::mathfunc::double [expr [join $xs +]]] / [llength $xs])}]
                set y [expr {int([tcl::mathfunc::double [expr [join $ys +]]] / [llength $ys])}]
                lappend seeded [list $inst $x $y]
            } else {
                lappend left $inst
            }
        }
        foreach item $seeded {
            lassign $item inst x y
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        set unplaced $left
    }
    if {[llength $unplaced]} {
        error "[llength $unplaced] new cells have no placed neighbour"
    }
}

proc mean {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    expr {round($sum / [llength $values])}
}

# Give an instance another master with more pins, keeping its name, place and nets
proc replace_master {inst master} {
    set name [$inst getName]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $new setOrient $orient
    $new setLocation {*}$location
    $new setPlacementStatus $status
    dict for {pin net} $nets {
        [$new findITerm $pin] connect $net
    }
    dict set ::instances [plain_name $name] $new
    dict set ::registers [register_base $name] $new
    return $new
}

# Keep every 1.0 cell, and the 1.0 nets that reach no new cell, as they are
# Repairs then size, move and remove only new cells, and buffer only the new
# nets and the 1.0 nets that new cells read.
proc keep_start_design {} {
    set kept 0
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]]} {
            set_dont_touch [get_cells [$inst getName]]
            incr kept
        }
    }
    set file [open $::flow_dir/start_nets.txt]
    set kept_nets 0
    set open_nets 0
    foreach name [split [string trim [read $file]] \n] {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set touched 0
        foreach iterm [$net getITerms] {
            if {![dict exists $::start_cells [[$iterm getInst] getName]]} {
                set touched 1
                break
            }
        }
        if {$touched} {
            incr open_nets
        } else {
            set_dont_touch [get_nets $name]
            incr kept_nets
        }
    }
    close $file
    puts "1.0 cells kept as they are: $kept, 1.0 nets kept: $kept_nets, open to repair: $open_nets"
}

# Extract the routed layout and read it at each corner, with each corner's
# capacitance scaled as the final extraction scales it
proc corner_parasitics {dir} {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $dir/nominal.spef
    set file [open $dir/nominal.spef]
    set nominal [read $file]
    close $file
    foreach {corner scale} $::corner_capacitance {
        if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" text]} {
            error "$dir/nominal.spef has no capacitance unit of 1 PF"
        }
        set file [open $dir/$corner.spef w]
        puts -nonewline $file $text
        close $file
        read_spef -corner $corner $dir/$corner.spef
    }
}
