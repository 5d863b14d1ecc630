# Database of unconnected cells for the cell count check

set platform $::env(PLATFORM_DIR)
read_lef $::env(PD_TECH_LEF)
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef

# Make the block with the asked number of cells, a few taps and one macro
set db [ord::get_db]
set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip jtp_top]
set cell [$db findMaster NAND2xp5_ASAP7_75t_L]
set tap [$db findMaster TAPCELL_ASAP7_75t_L]
set count $::env(CASE_CELLS)
set unplaced $::env(CASE_UNPLACED)
for {set index 0} {$index < $count} {incr index} {
  set inst [odb::dbInst_create $block $cell cell_$index]
  if {$index >= $unplaced} {
    $inst setLocation [expr {($index % 400) * 324}] [expr {($index / 400) * 1080}]
    $inst setPlacementStatus PLACED
  }
}
for {set index 0} {$index < 100} {incr index} {
  set inst [odb::dbInst_create $block $tap tap_$index]
  $inst setPlacementStatus PLACED
}
set macro [odb::dbInst_create $block [$db findMaster fakeram_256x64] u_macro]
$macro setPlacementStatus FIRM
write_db $::env(CASE_OUT)
puts "make_cell_db: $count cells, $unplaced unplaced, in $::env(CASE_OUT)"
