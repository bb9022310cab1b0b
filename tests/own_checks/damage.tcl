read_db $::env(DAMAGE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

switch $::env(DAMAGE) {
  slvt {
    # Two cells in five move to their SLVT twin, which has the same footprint and pins. Spare
    # cells are dont_touch, so they keep their masters.
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    set count 0
    set swapped 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
      if {![regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL} twin_name]} continue
      if {[incr count] % 5 >= 2} continue
      set twin [$db findMaster $twin_name]
      if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
        error "no SLVT twin for [$inst getName] ($twin_name)"
      }
      incr swapped
    }
    puts "swapped $swapped of $count cells to SLVT"
  }
  outline {
    # new outline, same core margins
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set width [ord::microns_to_dbu $::env(DAMAGE_WIDTH)]
    set height [ord::microns_to_dbu $::env(DAMAGE_HEIGHT)]
    set right [expr {[$die xMax] - [$core xMax]}]
    set top [expr {[$die yMax] - [$core yMax]}]
    $block setDieArea [odb::new_Rect 0 0 $width $height]
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {$width - $right}] [expr {$height - $top}]]
    puts "die [ord::dbu_to_microns $width] x [ord::dbu_to_microns $height] um"
  }
  fill {
    # fillers and decaps
    filler_placement {DECAPx* FILLER*}
  }
  empty {
    # no standard cells
    foreach inst [$block getInsts] {
      if {[string match CORE* [[$inst getMaster] getType]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
      }
    }
  }
  default {
    error "unknown damage $::env(DAMAGE)"
  }
}

write_db $::env(DAMAGE_OUTPUT)
