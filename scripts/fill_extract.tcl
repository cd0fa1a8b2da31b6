# extraction of the database as sign-off extracts it, optionally with the GDS fill added as one grounded
# net of special wires that the extractor sees beside and across the signal wires
read_db $::env(FILL_ODB)
set tech [ord::get_db_tech]
set block [ord::get_db_block]
if {[$block getDbUnitsPerMicron] != $::env(FILL_UNITS)} {
  error "the database has [$block getDbUnitsPerMicron] units per micron, the fill shapes $::env(FILL_UNITS)"
}
set die [$block getDieArea]
foreach {name ohms} $::env(FILL_CUTS) {
  [$tech findLayer $name] setResistance $ohms
}

if {$::env(FILL_SHAPES) ne ""} {
  set net [odb::dbNet_create $block gds_fill]
  $net setSpecial
  $net setSigType GROUND
  set wire [odb::dbSWire_create $net ROUTED]
  set file [open $::env(FILL_SHAPES)]
  set count 0
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    if {![regexp {^(\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> name x0 y0 x1 y1]} {
      error "$::env(FILL_SHAPES) line $number: cannot read '$line'"
    }
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      error "$::env(FILL_SHAPES) line $number: no routing layer $name"
    }
    if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
      error "$::env(FILL_SHAPES) line $number: fill outside the die"
    }
    odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 FILLWIRE
    incr count
  }
  close $file
  if {$count == 0} {
    error "$::env(FILL_SHAPES) holds no fill"
  }
  puts "fill extraction: $count fill shapes"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FILL_RULES)
write_spef $::env(FILL_SPEF)
puts "fill extraction: done"
