# Every third logic cell on SLVT

# Read the SLVT cells beside the database
read_db $::env(GOOD_ODB)
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set block [ord::get_db_block]

# Swap every third logic cell for its SLVT twin
# The spare gates and revision ties are dont_touch, which a swap refuses.
set swapped 0
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_[RL]$} $name unused base] || [regexp {^(TAPCELL|FILLER|DECAP)} $name] ||
      [$inst isDoNotTouch]} {
    continue
  }
  if {[incr index] % 3 == 0} {
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
}
puts "make_bad: swapped $swapped cells to SLVT"
write_db $::env(BAD_ODB)
