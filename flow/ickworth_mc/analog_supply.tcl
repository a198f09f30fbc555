# The PLL's analog pair comes straight up on TopMetal2 from pins on the south
# edge and never meets the core grid. The TopMetal2 guard that kept the grid
# off the keep-out goes first.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top_layer [$tech findLayer TopMetal2]
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $top_layer} { odb::dbObstruction_destroy $obstruction }
}

# The guards that ended the pairs over rows of their own go too.
foreach obstruction $::pdn_guards { odb::dbObstruction_destroy $obstruction }

set pll [lindex [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mc_pll"} continue
  set inst
}] 0]
set edge [[$block getDieArea] yMin]

foreach {name type} {VDDA POWER VSSA GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
  set iterm [$pll findITerm $name]
  $iterm connect $net
  set pin [$iterm getBBox]

  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $top_layer [$pin xMin] $edge [$pin xMax] [$pin yMax] STRIPE

  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType $type
  $bterm setIoType INOUT
  $bterm setSpecial
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $top_layer [$pin xMin] $edge [$pin xMax] [expr {$edge + ([$pin xMax] - [$pin xMin])}]
  $bpin setPlacementStatus FIRM
}
