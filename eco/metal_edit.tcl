# Metal-only edit
set flow_dir $::env(FLOW_DIR)
read_db $::env(ECO_START)
set block [ord::get_db_block]

# Read the net list
set spares {}
set net_records {}
set handle [open $::env(ECO_NET_LIST)]
while {[gets $handle line] >= 0} {
  set line [string trim [regsub {#.*} $line {}]]
  if {$line eq ""} continue
  set fields [regexp -all -inline {\S+} $line]
  switch [lindex $fields 0] {
    spare - tie { lappend spares [lrange $fields 1 end] }
    net { lappend net_records [lrange $fields 1 end] }
    default { error "metal_edit: unknown record: $line" }
  }
}
close $handle
puts "metal_edit: [llength $spares] cells and [llength $net_records] net records in $::env(ECO_NET_LIST)"

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "metal_edit: no instance $name" }
  return $inst
}

proc find_iterm {name} {
  regexp {^(.*)/([^/]+)$} $name -> inst_name pin
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} { error "metal_edit: no pin $name" }
  return $iterm
}

proc net_name {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "-" }
  return [$net getName]
}

# Make the new nets
set listed {}
foreach record $net_records {
  lassign $record name change pin
  if {[lsearch -exact $listed $name] < 0} { lappend listed $name }
  if {$change eq "new"} {
    if {[$block findNet $name] ne "NULL"} { error "metal_edit: new net $name exists" }
    odb::dbNet_create $block $name
  }
}

# Reconnect a pin, lifting dont_touch on its cell and both nets for the move
# odb refuses to change a connection of a dont_touch cell or net.
set moved {}
proc move_pin {iterm target} {
  global moved
  set old [$iterm getNet]
  set inst [$iterm getInst]
  set held {}
  foreach object [list $inst $old [[ord::get_db_block] findNet $target]] {
    if {$object ne "NULL" && $object ne "" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  lappend moved [list "[$inst getName]/[[$iterm getMTerm] getName]" [net_name $iterm] $target]
  $iterm disconnect
  if {$target ne "-"} { $iterm connect [[ord::get_db_block] findNet $target] }
  foreach object $held { $object setDoNotTouch 1 }
}

# Connect the spares and ties as listed
foreach record $spares {
  set inst [find_inst [lindex $record 0]]
  foreach assignment [lrange $record 1 end] {
    lassign [split $assignment =] pin target
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "metal_edit: no pin $pin on [$inst getName]" }
    if {$target ne "-" && [$block findNet $target] eq "NULL"} { error "metal_edit: no net $target" }
    if {[net_name $iterm] ne $target} { move_pin $iterm $target }
  }
}

# Move the other listed pins
foreach record $net_records {
  lassign $record name change pin
  if {$change ne "gains"} continue
  set iterm [find_iterm $pin]
  if {[net_name $iterm] ne $name} { move_pin $iterm $name }
}

# Check every move against the net records
set errors 0
foreach move $moved {
  lassign $move pin from to
  puts "metal_edit: $pin $from -> $to"
  if {$from ne "-" && [lsearch -exact $net_records [list $from loses $pin]] < 0} {
    puts "metal_edit: ERROR $pin leaves $from, which the list does not say"
    incr errors
  }
  if {$to ne "-" && [lsearch -exact $net_records [list $to gains $pin]] < 0 && \
      [lsearch -exact $net_records [list $to new]] < 0} {
    puts "metal_edit: ERROR $pin joins $to, which the list does not say"
    incr errors
  }
}

# A net record can move a pin again after its cell's record, so every cell record is checked last.
foreach record $spares {
  set inst_name [lindex $record 0]
  foreach assignment [lrange $record 1 end] {
    lassign [split $assignment =] pin target
    set final [net_name [find_iterm $inst_name/$pin]]
    if {$final ne $target} {
      puts "metal_edit: ERROR $inst_name/$pin ends on $final, but its record says $target"
      incr errors
    }
  }
}
foreach record $net_records {
  lassign $record name change pin
  if {$change eq "new"} continue
  set on [expr {[net_name [find_iterm $pin]] eq $name}]
  if {($change eq "gains") != $on} {
    puts "metal_edit: ERROR $pin: net $name $change it, but the database differs"
    incr errors
  }
}
if {$errors > 0} { error "metal_edit: $errors differences from the net list" }

# Take up the wires of the listed nets
foreach name $listed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "metal_edit: [llength $moved] pins moved, [llength $listed] nets to route"

write_db $flow_dir/metal_edit.odb
write_def $flow_dir/metal_edit.def
puts "metal_edit: wrote $flow_dir/metal_edit.odb and metal_edit.def"
