# IR drop map
# tclsh scripts/ir_map.tcl VOLTAGE_CSV PICTURE_PNG [SUPPLY_V] [LIMIT_PCT]

if {[llength $argv] < 2} {
    puts "ir_map: FAIL usage: tclsh scripts/ir_map.tcl VOLTAGE_CSV PICTURE_PNG \[SUPPLY_V\] \[LIMIT_PCT\]"
    exit 1
}
lassign $argv csv_file png_file supply limit_pct
if {$supply eq ""} { set supply 0.7 }
if {$limit_pct eq ""} { set limit_pct 2.4 }

# Read the cell pins' voltages. A ground net sits near 0 V, a power net near
# the supply, and the drop is taken from whichever is nearer.
set stream [open $csv_file]
gets $stream header
set columns [split $header ,]
set x_column [lsearch $columns "X location"]
set y_column [lsearch $columns "Y location"]
set v_column [lsearch $columns "Voltage"]
if {$x_column < 0 || $y_column < 0 || $v_column < 0} {
    puts "ir_map: FAIL $csv_file has no X location, Y location and Voltage columns"
    exit 1
}
set points {}
set total 0.0
while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    lappend points [lindex $fields $x_column] [lindex $fields $y_column] [lindex $fields $v_column]
    set total [expr {$total + [lindex $fields $v_column]}]
}
close $stream
set count [expr {[llength $points] / 3}]
if {$count == 0} {
    puts "ir_map: FAIL no voltages in $csv_file"
    exit 1
}
set ground [expr {$total / $count < $supply / 2.0}]
puts "ir_map: read $count pins from $csv_file ([expr {$ground ? "ground" : "power"}] net)"

# Keep the worst drop in each 1 um square
set width 0
set height 0
foreach {x y voltage} $points {
    set width [expr {max($width, int($x) + 1)}]
    set height [expr {max($height, int($y) + 1)}]
}
set worst 0.0
foreach {x y voltage} $points {
    set drop [expr {$ground ? $voltage : $supply - $voltage}]
    set key [expr {int($y) * $width + int($x)}]
    if {![info exists cell($key)] || $drop > $cell($key)} {
        set cell($key) $drop
    }
    set worst [expr {max($worst, $drop)}]
}
puts [format "ir_map: worst drop %.2f mV, %.2f%% of %.3f V" [expr {$worst * 1e3}] \
    [expr {100.0 * $worst / $supply}] $supply]

# Colour a drop from blue (none) through green and yellow to red at the
# limit. Drops over the limit are white, squares without pins dark grey.
proc colour {drop limit} {
    if {$drop > $limit} { return [binary format c3 {-1 -1 -1}] }
    set t [expr {max(0.0, $drop / $limit)}]
    set r [expr {int(255 * min(1.0, max(0.0, 2.0 * $t - 0.5)))}]
    set g [expr {int(255 * min(1.0, 2.0 - abs(4.0 * $t - 2.0)))}]
    set b [expr {int(255 * min(1.0, max(0.0, 1.5 - 2.0 * $t)))}]
    return [binary format c3 [list $r $g $b]]
}

# Draw each square as 2 x 2 pixels, north up
set scale 2
set limit [expr {$supply * $limit_pct / 100.0}]
set empty [binary format c3 {48 48 48}]
set rows ""
for {set y [expr {$height - 1}]} {$y >= 0} {incr y -1} {
    set row ""
    for {set x 0} {$x < $width} {incr x} {
        set key [expr {$y * $width + $x}]
        if {[info exists cell($key)]} {
            append row [string repeat [colour $cell($key) $limit] $scale]
        } else {
            append row [string repeat $empty $scale]
        }
    }
    append rows [string repeat "\x00$row" $scale]
}

# Write the PNG: signature, header, compressed rows, end
proc chunk {type data} {
    set body $type$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set image_width [expr {$width * $scale}]
set image_height [expr {$height * $scale}]
set png [binary format c8 {-119 80 78 71 13 10 26 10}]
append png [chunk IHDR [binary format IIccccc $image_width $image_height 8 2 0 0 0]]
append png [chunk IDAT [zlib compress $rows 9]]
append png [chunk IEND ""]
file mkdir [file dirname $png_file]
set stream [open $png_file wb]
puts -nonewline $stream $png
close $stream
puts [format "ir_map: wrote %s, %d x %d pixels, 1 um a square, red at %.2f mV (%.1f%%)" \
    $png_file $image_width $image_height [expr {$limit * 1e3}] $limit_pct]
