# Spare flop sizes

# Record and restore the masters of the spare flops around a repair
proc spare_flop_sizes {} {
  set sizes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_\d+_flop\d+$} [$inst getName]]} {
      dict set sizes [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $sizes
}

proc restore_spare_flops {sizes} {
  set block [ord::get_db_block]
  dict for {name master} $sizes {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne $master} {
      puts "spares: $name back from [[$inst getMaster] getName] to $master"
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
  }
}
