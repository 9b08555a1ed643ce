# Abstract view of the top

source flow/scripts/common.tcl
read_db $build/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Turn the supply straps on M8 into pins beside the bump pins on M9, and take every M8 and M9
# shape and via out of the wiring, or the abstract would cover both layers. The database is
# not written back.
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  foreach swire [[$block findNet $supply] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$sbox getTechLayer]
      }
      if {[$layer getName] ni {M8 M9}} {
        continue
      }
      if {![$sbox isVia] && [$layer getName] eq "M8"} {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
        $bpin setPlacementStatus FIRM
      }
      odb::dbSBox_destroy $sbox
    }
  }
}

# Cover the layers of the cells and of the top's routing with die-sized obstructions
set die [$block getDieArea]
foreach layer {LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
