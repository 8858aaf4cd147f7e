# ============================================================================
# port_table.tcl
# First cell of every port and its distance
# ============================================================================

# Reads PORT_DEF with the platform's LEFs and the SRAM views in VIEW_DIR,
# prints one row per port and fails when a data port's first cell is no
# buffer or stands more than PORT_REACH um (50) from its pin. The distance
# is Manhattan, from the pin's centre to the cell's.
set clock_ports {sys78_clk bp19_clk rx78_clk rx19_clk reg_clk scan_clk}
set reach 50.0
if {[info exists ::env(PORT_REACH)]} {
    set reach $::env(PORT_REACH)
}

proc fail {message} {
    puts "FAIL port_table: $message"
    exit 1
}

foreach name {PORT_DEF VIEW_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {![file readable $::env(PORT_DEF)]} {
    fail "no DEF at $::env(PORT_DEF)"
}
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) \
    : "$::env(FLOW_HOME)/platforms/sky130hd"}]

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

if {[catch {
    read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
    read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
    foreach lef [lsort [glob -nocomplain $::env(VIEW_DIR)/*.lef]] {
        read_lef $lef
    }
    read_def $::env(PORT_DEF)
} message]} {
    fail "cannot read the layout: $message"
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no design in $::env(PORT_DEF)"
}
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# First cells
# ----------------------------------------------------------------------------

proc cell_kind {master} {
    if {[regexp {__(dlygate|dlymetal|clkdlybuf)} $master]} {
        return delay
    }
    if {[regexp {__(buf|clkbuf|bufbuf)_[0-9]+$} $master]} {
        return buffer
    }
    if {[regexp {__(inv|clkinv|clkinvlp)_[0-9]+$} $master]} {
        return inverter
    }
    return logic
}

# The first cell of an input is its load, of an output its driver, and
# antenna diodes do not count. A port whose net holds more than one such
# cell lists the farthest.
proc first_cell {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set found {}
    set cells 0
    foreach iterm [$net getITerms] {
        if {$input == [$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL" || [regexp {__diode_} [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $pin_x) \
            + abs(([$box yMin] + [$box yMax]) / 2.0 - $pin_y)}]
        incr cells
        if {![llength $found] || $distance > [lindex $found 0]} {
            set found [list $distance [$inst getName] [[$inst getMaster] getName]]
        }
    }
    if {![llength $found]} {
        return {}
    }
    return [concat $found $cells]
}

set rows {}
set data_ports 0
set far 0
set not_buffer 0
set shared 0
set worst 0.0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set clock [expr {$name in $clock_ports}]
    set direction [string tolower [$bterm getIoType]]
    set found [first_cell $bterm]
    if {![llength $found]} {
        lappend rows [list $name $direction - - none - - [expr {$clock ? "clock" : "FAIL"}]]
        if {!$clock} {
            incr data_ports
            incr not_buffer
        }
        continue
    }
    lassign $found distance inst master cells
    set distance [expr {double($distance) / $dbu}]
    set kind [cell_kind $master]
    set result ok
    if {$clock} {
        set result clock
    } else {
        incr data_ports
        set worst [expr {max($worst, $distance)}]
        if {$distance > $reach} {
            incr far
            set result FAIL
        }
        if {$kind ne "buffer"} {
            incr not_buffer
            set result FAIL
        }
        if {$cells > 1} {
            incr shared
            set result FAIL
        }
    }
    lappend rows [list $name $direction $inst [regsub {^sky130_fd_sc_hd__} $master {}] $kind \
        [format %.1f $distance] $cells $result]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set format "%-16s %-6s %-44s %-14s %-8s %9s %5s  %s"
puts [format $format port dir "first cell" master kind "um" cells result]
foreach row $rows {
    puts [format $format {*}$row]
}

puts ""
puts [format "Data ports: %d, first cell over %.0f um: %d (farthest %.1f um), not a buffer: %d, more than one cell: %d" \
    $data_ports $reach $far $worst $not_buffer $shared]
if {$data_ports == 0} {
    fail "no data port in $::env(PORT_DEF)"
}
if {$far || $not_buffer || $shared} {
    fail "[expr {$far + $not_buffer + $shared}] findings on $data_ports data ports"
}
puts "PASS port_table: every data port meets one buffer within $reach um"
