# ============================================================================
# scan_swap.tcl
# Replaces plain flops by their scan twins
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# Flops in these modules stay plain: synchronizers, reset synchronizers and
# the clock muxes, including the FIFO's Gray pointer synchronizers.
set ::scan_excluded_modules {adm_sync* adm_reset_sync* adm_clk_mux* adm_clk_scan_mux*}

proc scan_excluded {inst} {
    set module [[$inst getModule] getName]
    foreach pattern $::scan_excluded_modules {
        if {[string match $pattern $module]} {
            return 1
        }
    }
    return 0
}

# Scan twin of a kit flop: the same name with an s in front, at the same
# drive where the kit has it
proc scan_master {db name} {
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_([0-9]+)$} $name -> base size]} {
        return NULL
    }
    foreach drive [list $size 1 2 4] {
        set master [$db findMaster sky130_fd_sc_hd__s${base}_$drive]
        if {$master ne "NULL"} {
            return $master
        }
    }
    return NULL
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set swapped  0
set excluded 0
set missing  {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {__e?df} [$master getName]]} {
        continue
    }
    if {[scan_excluded $inst]} {
        incr excluded
        continue
    }
    set twin [scan_master $db [$master getName]]
    if {$twin eq "NULL"} {
        lappend missing [$master getName]
        continue
    }

    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
}

puts "Scan swap: $swapped flops replaced, $excluded left plain in synchronizers and clock muxes"
if {[llength $missing] > 0} {
    utl::error FLW 20 "no scan twin for [lsort -unique $missing]"
}
