# Layout picture of a stage's database (IMAGE_ODB) as a PNG (IMAGE_FILE):
# macros grey, flops blue, clock gates magenta, buffers and inverters green,
# tie cells black, other logic orange, pins red. Drawn here because the
# GUI cannot save images on this machine.

read_db [file join $::env(RESULTS_DIR) $::env(IMAGE_ODB)]
set block [ord::get_db_block]
set die [$block getDieArea]
set width 900
set scale [expr {double([$die dx]) / $width}]
set height [expr {int(ceil([$die dy] / $scale))}]

set white [binary format c3 {255 255 255}]
set blank [string repeat $white $width]
for {set row 0} {$row < $height} {incr row} {
  set rows($row) $blank
}

# Fill a box given in database units
proc fill {x0 y0 x1 y1 color} {
  upvar rows rows scale scale width width height height die die
  set left [expr {max(0, int(($x0 - [$die xMin]) / $scale))}]
  set right [expr {min($width - 1, max($left, int(($x1 - [$die xMin]) / $scale) - 1))}]
  set top [expr {max(0, $height - 1 - int(($y1 - [$die yMin]) / $scale))}]
  set bottom [expr {min($height - 1, max($top, $height - 1 - int(($y0 - [$die yMin]) / $scale)))}]
  set run [string repeat [binary format c3 $color] [expr {$right - $left + 1}]]
  for {set row $top} {$row <= $bottom} {incr row} {
    set rows($row) [string replace $rows($row) [expr {3 * $left}] [expr {3 * $right + 2}] $run]
  }
}

# Core outline
set core [$block getCoreArea]
set line [expr {int($scale)}]
fill [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $line}] {0 0 0}
fill [$core xMin] [expr {[$core yMax] - $line}] [$core xMax] [$core yMax] {0 0 0}
fill [$core xMin] [$core yMin] [expr {[$core xMin] + $line}] [$core yMax] {0 0 0}
fill [expr {[$core xMax] - $line}] [$core yMin] [$core xMax] [$core yMax] {0 0 0}

# Instances
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set color {170 170 170}
  } elseif {[string match sg13g2_sdf* $name] || [string match sg13g2_df* $name]} {
    set color {40 90 210}
  } elseif {[string match sg13g2_*gcp* $name]} {
    set color {210 0 210}
  } elseif {[regexp {^sg13g2_(buf|inv)_} $name]} {
    set color {50 170 60}
  } elseif {[string match sg13g2_tie* $name]} {
    set color {0 0 0}
  } elseif {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} {
    continue
  } else {
    set color {235 140 40}
  }
  fill [$box xMin] [$box yMin] [$box xMax] [$box yMax] $color
}

# Pins, drawn larger than life
set mark [expr {2 * $scale}]
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    fill [expr {$x - $mark}] [expr {$y - $mark}] [expr {$x + $mark}] [expr {$y + $mark}] {220 0 0}
  }
}

# PNG
proc chunk {type data} {
  return "[binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]"
}
set raw ""
for {set row 0} {$row < $height} {incr row} {
  append raw "\x00" $rows($row)
}
set file [open $::env(IMAGE_FILE) wb]
puts -nonewline $file "\x89PNG\r\n\x1a\n"
puts -nonewline $file [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $file [chunk IDAT [zlib compress $raw 9]]
puts -nonewline $file [chunk IEND ""]
close $file
puts "image: $::env(IMAGE_FILE), $width x $height pixels"
