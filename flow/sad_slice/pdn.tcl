# ==========================================================================
# pdn.tcl
# Slice grid: rails, M5 and M6 straps, macro connections
# ==========================================================================

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

# The M6 straps are the slice's supply pins. Each pair sits in the 3.84 um
# between two die-mesh bands, 1.056 um clear of both. pdngen counts the
# offset from the core edge to the first strap's centre.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 1.152 -pitch 5.760 \
    -offset [expr {5.760 + 1.200 - $core_margin}]

# Rows cut by a macro's halo end between two M5 straps, and their rails are
# fed from one side only. Left of the target SRAM the end lay 5.26 um from
# the last VSS strap, and two clock delay buffers at that end dropped VSS
# by 1.16% against the slice's 1% (run r29). Each row end that lies more
# than half a strap pitch from the nearest strap gets one more strap pair
# 0.3 um inside it.
set core_x0   [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set strap_dx  0.192
set edge_pairs {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
    set box  [$inst getBBox]
    set ends [list [list right [expr {[$box xMin] / double($dbu) - $macro_halo}]] \
                   [list left  [expr {[$box xMax] / double($dbu) + $macro_halo}]]]
    foreach end $ends {
        lassign $end side row_x
        # Regular pairs have VSS at core_x0 + 0.300 + k * 5.400
        set k [expr {floor(($row_x - $core_x0 - 0.300) / 5.400)}]
        if {$side eq "right"} {
            set stub [expr {$row_x - ($core_x0 + 0.300 + $k * 5.400 + $strap_dx)}]
            set vss  [expr {$row_x - 0.300 - $strap_dx}]
        } else {
            set stub [expr {$core_x0 + 0.300 + ($k + 1) * 5.400 - $row_x}]
            set vss  [expr {$row_x + 0.300}]
        }
        if {$stub > 2.700} {
            set vss [expr {round($vss / 0.012) * 0.012}]
            lappend edge_pairs $vss
            add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 \
                -offset [expr {$vss - $core_x0}] -number_of_straps 1
        }
    }
}
puts "Row-end strap pairs (VSS x, um): $edge_pairs"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# SRAM rails on M4. The core's M5 straps at 5.4 um left one pair over the
# parking SRAM, which dropped 4.35% on VSS (run r09), so each SRAM gets its
# own wide M5 straps, joined down to its rails and up to the M6 straps.
define_pdn_grid -name srams -macro -cells {fakeregfile_128x64 fakeregfile_32x46} \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid srams -layer M5 -width 0.312 -spacing 0.168 -pitch 0.960 -offset 0.480

# The SRAMs have no layout, so each M4 pad of an SRAM via stands alone in
# the GDS. pdngen fills the whole crossing (0.312 x 0.096 um), and 96 nm is
# an even multiple of the 24 nm M4 width, which breaks M4.W.3 (run r14).
# The via is therefore defined here under the name that pdngen gives its
# 5-cut V4 array, which pdngen then reuses. Its M4 pad is 72 nm tall, flush
# with the rail's lower edge, so both pad edges stay on the 24 nm grid.
# A new strap width or cut count changes that name and brings back
# pdngen's own 96 nm pad.
set tech  [ord::get_db_tech]
set block [ord::get_db_block]
set m4    [$tech findLayer M4]
set v4    [$tech findLayer V4]
set m5    [$tech findLayer M5]
set nm    [expr {[$tech getDbUnitsPerMicron] / 1000}]

set sram_via [odb::dbVia_create $block VIA45_1_5_58_58]
odb::dbBox_create $sram_via $m4 [expr {-156 * $nm}] [expr {-48 * $nm}] [expr {156 * $nm}] [expr {24 * $nm}]
odb::dbBox_create $sram_via $m5 [expr {-156 * $nm}] [expr {-23 * $nm}] [expr {156 * $nm}] [expr {23 * $nm}]
foreach cut_x {-116 -58 0 58 116} {
    odb::dbBox_create $sram_via $v4 \
        [expr {($cut_x - 12) * $nm}] [expr {-12 * $nm}] [expr {($cut_x + 12) * $nm}] [expr {12 * $nm}]
}
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# Sensor supply stripes on M5, joined by the M6 straps over them
define_pdn_grid -name sensor -macro -cells sad_thermal_sensor -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sensor -layers {M5 M6}
