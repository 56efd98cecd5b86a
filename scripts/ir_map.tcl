# IR drop map
# tclsh scripts/ir_map.tcl VOLTAGE_CSV PICTURE_PNG [SCALE] [LIMIT_PCT] [SUPPLY_V]

if {[llength $argv] < 2} {
    puts "ir_map: FAIL usage: tclsh scripts/ir_map.tcl VOLTAGE_CSV PICTURE_PNG \[SCALE\] \[LIMIT_PCT\] \[SUPPLY_V\]"
    exit 1
}
lassign $argv csv_file png_file scale_factor limit_pct supply
if {$scale_factor eq ""} { set scale_factor 1.0 }
if {$limit_pct eq ""} { set limit_pct 3.0 }
if {$supply eq ""} { set supply 0.7 }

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
    set drop [expr {$scale_factor * ($ground ? $voltage : $supply - $voltage)}]
    set key [expr {int($y) * $width + int($x)}]
    if {![info exists cell($key)] || $drop > $cell($key)} {
        set cell($key) $drop
    }
    set worst [expr {max($worst, $drop)}]
}
puts [format "ir_map: worst drop %.2f mV, %.2f%% of %.3f V, at %.2f times the analysed power" \
    [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}] $supply $scale_factor]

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

# Digits for the scale's labels, 3 x 5 pixels drawn at twice the size,
# rows from the top
set glyphs {
    0 {111 101 101 101 111} 1 {010 110 010 010 111} 2 {111 001 111 100 111}
    3 {111 001 111 001 111} 4 {101 101 111 001 001} 5 {111 100 111 001 111}
    6 {111 100 111 101 111} 7 {111 001 001 001 001} 8 {111 101 111 101 111}
    9 {111 101 111 001 111} . {000 000 000 000 010} % {101 001 010 100 101}
}

# Draw each square as 2 x 2 pixels, north up, with a colour scale on the
# right from no drop to a fifth over the limit, a black line at the limit
# and a label at each percent
set scale 2
set limit [expr {$supply * $limit_pct / 100.0}]
set empty [binary format c3 {48 48 48}]
set black [binary format c3 {0 0 0}]
set white [binary format c3 {-1 -1 -1}]
set map_width [expr {$width * $scale}]
set image_height [expr {$height * $scale}]
set bar_gap 6
set bar_width 16
set label_width 40
set top_pct [expr {1.2 * $limit_pct}]
set bar_pixels {}
for {set row 0} {$row < $image_height} {incr row} {
    set pct [expr {$top_pct * ($image_height - 1 - $row) / double($image_height - 1)}]
    set next [expr {$top_pct * ($image_height - $row) / double($image_height - 1)}]
    set label_row -1
    set bar [string repeat [colour [expr {$supply * $pct / 100.0}] $limit] $bar_width]
    if {$pct <= $limit_pct && $next > $limit_pct} {
        set bar [string repeat $black $bar_width]
    }
    lappend bar_pixels $bar
}
set labels [dict create]
for {set percent 0} {$percent <= int($top_pct)} {incr percent} {
    set row [expr {int(round(($image_height - 1) * (1.0 - $percent / $top_pct)))}]
    dict set labels $row "$percent%"
}
dict set labels [expr {int(round(($image_height - 1) * (1.0 - $limit_pct / $top_pct)))}] \
    [format %g%% $limit_pct]
proc label_pixels {text line} {
    global glyphs
    set pixels ""
    foreach char [split $text ""] {
        set bits [lindex [dict get $glyphs $char] $line]
        foreach bit [split "${bits}0" ""] {
            append pixels [string repeat [expr {$bit ? "\xff\xff\xff" : "\x00\x00\x00"}] 2]
        }
    }
    return $pixels
}
set label_rows [dict create]
dict for {row text} $labels {
    set start [expr {min($image_height - 10, max(0, $row - 5))}]
    for {set line 0} {$line < 10} {incr line} {
        set target [expr {$start + $line}]
        dict set label_rows $target [label_pixels $text [expr {$line / 2}]]
    }
}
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
    for {set copy 0} {$copy < $scale} {incr copy} {
        set image_row [expr {($height - 1 - $y) * $scale + $copy}]
        set text ""
        if {[dict exists $label_rows $image_row]} {
            set text [dict get $label_rows $image_row]
        }
        set text [string range $text$black[string repeat $black $label_width] 0 [expr {3 * $label_width - 1}]]
        append rows "\x00$row[string repeat $black $bar_gap][lindex $bar_pixels $image_row]$black$text"
    }
}

# Write the PNG: signature, header, compressed rows, end
proc chunk {type data} {
    set body $type$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set image_width [expr {$map_width + $bar_gap + $bar_width + 1 + $label_width}]
set png [binary format c8 {-119 80 78 71 13 10 26 10}]
append png [chunk IHDR [binary format IIccccc $image_width $image_height 8 2 0 0 0]]
append png [chunk IDAT [zlib compress $rows 9]]
append png [chunk IEND ""]
file mkdir [file dirname $png_file]
set stream [open $png_file wb]
puts -nonewline $stream $png
close $stream
puts [format "ir_map: wrote %s, %d x %d pixels, 1 um a square, red and a black scale line at %.2f mV (%.1f%%)" \
    $png_file $image_width $image_height [expr {$limit * 1e3}] $limit_pct]
